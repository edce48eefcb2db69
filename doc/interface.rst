Interface
=========

This page gives what is seen at the pins of ``bb_hub`` and at the ports of ``bb_port``, and every register. It is written so that a testbench can be built from it alone. Constants such as ``NUM_HASH`` come from the package ``bb_pkg``. Bits are numbered from 0, least significant first.

Die pins
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, also resets every receive domain
   * - ``apb_clk``
     - in
     - 
     - 100 MHz APB clock
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``rx_fclk[7:0]``
     - in
     - 
     - Forwarded clock of board i, 500 MHz
   * - ``rx_d[63:0]``, ``rx_frame[7:0]``
     - in
     - ``rx_fclk[i]``
     - Board i sends on ``rx_d[8i+7:8i]`` and ``rx_frame[i]``, double data rate
   * - ``tx_fclk[7:0]``
     - out
     - 
     - Forwarded clock to board i, ``core_clk`` divided by 2
   * - ``tx_d[63:0]``, ``tx_frame[7:0]``
     - out
     - ``tx_fclk[i]``
     - Packets to board i on ``tx_d[8i+7:8i]`` and ``tx_frame[i]``, double data rate
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - in
     - ``apb_clk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_clk``
     - APB3 response
   * - ``log_valid``, ``log_data[63:0]``
     - out
     - ``core_clk``
     - Log stream to the host
   * - ``log_ready``
     - in
     - ``core_clk``
     - Log stream back-pressure
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Scan shift enable and test mode, 0 in functional use
   * - ``scan_in[SCAN_CHAINS-1:0]``, ``scan_out[SCAN_CHAINS-1:0]``
     - in, out
     - 
     - Scan chains. ``scan_out`` is 0 in the RTL; chains are stitched in the layout

Chain ``2i`` is the ``core_clk`` chain of port i and chain ``2i+1`` its receive chain. Chains 16 to 18 hold the top's ``core_clk`` flops and chain 19 its ``apb_clk`` flops.

Board link
----------

Receive
~~~~~~~

Board i sends one round every 16 ns as a 128-bit packet on eight data lanes and a frame lane, at 1 Gb/s per lane. Data is centred on the forwarded clock: each bit is valid at least 200 ps before and after the ``rx_fclk`` edge that captures it. One ``rx_fclk`` cycle carries a 16-bit beat. The rising edge captures beat bits [7:0] from ``rx_d[8i+7:8i]`` and the falling edge that follows captures beat bits [15:8]. The frame lane gives two bits a beat, one on each edge. ``rx_fclk`` is within 300 ppm of 500 MHz. A packet is taken only after ``rx_fclk`` has run two more cycles after its last beat, so a board that stops its clock keeps it running 4 ns after its last packet.

A packet takes eight beats. Beat k carries packet bits [16k+15:16k]. The frame lane is 1 on both edges of beat 0 and 0 on both edges of beats 1 to 7.

.. list-table:: Receive packet
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - Measurements. Patch p (0 to 3), type t (0 for X, 1 for Z) and stabilizer s (0 to 11) are at bit 24p + 12t + s
   * - [111:96]
     - Round sequence number, incremented by 1 modulo 2^16 each round
   * - [127:112]
     - Check: CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, over the 16-bit words ``packet[16k+15:16k]`` for k = 0 to 6 in that order, each word most significant bit first

Any frame pattern other than ``11`` on beat 0 and ``00`` on beats 1 to 7 is a framing error. A beat with frame bits ``01`` or ``10``, or ``00`` where beat 0 is expected, is counted once in ``FRAME_ERR`` and discarded, along with any partly assembled packet. A beat with ``11`` always starts a new packet, and a partly assembled packet that it cuts short is counted in ``FRAME_ERR``. A packet whose check does not match is counted in ``CRC_ERR`` and discarded.

Round processing
~~~~~~~~~~~~~~~~

A port keeps the measurements of its last accepted round (the reference) and its sequence number, and for each patch and type a 24-bit window. Window bits [11:0] hold the detection events of the latest round and bits [23:12] those of the round before.

The link is up while the port's receive domain is out of reset (see Resets). When the link goes down, the port forgets its reference, sequence number and windows. For every packet with a good check, in order:

1. With no reference (the first good packet after the link came up), the packet becomes the reference. Its windows are cleared and it makes no lookups. ``ROUNDS_RX`` counts it.
2. With a reference, a packet whose sequence number is not the reference's plus 1 is a lost round. A log record of kind 3 is written, ``LOST`` counts it, the packet becomes the new reference, its windows are cleared and it makes no lookups.
3. Otherwise the detection events are the packet's measurements XOR the reference's. Each window shifts: bits [23:12] take bits [11:0], and bits [11:0] take the new events of its patch and type. The packet becomes the reference. ``ROUNDS_RX`` counts it, and while ``CTRL.decode_en`` is 1 the round makes eight lookups.

The eight lookups of a round are numbered j = 0 to 7 and go in the order X0, Z0, X1, Z1, X2, Z2, X3, Z3, so lookup j is for patch j/2 and type j mod 2, using network j.

Hash
~~~~

Network n (n = 2p + t) has 17 output bits. Output bit b is the XOR of window bits ``w[tap(n,b,k)]`` for taps k = 0 to 5, where a tap value of 24 to 31 contributes 0. The lookup's address is output bits [9:0] and its tag output bits [16:10]. The bank address is ``{t, address}``, so the X table is words 0 to 1023 and the Z table words 1024 to 2047. Taps are written through the network registers below and are 0 after reset.

Table word and decoding
~~~~~~~~~~~~~~~~~~~~~~~

A table word is 39 bits: correction [24:0], tag [31:25] and check [38:32]. The data are bits [31:0]. Check bit c is the XOR of data bits d whose Hsiao column has bit c set, and it is stored inverted. The columns are, for data bits 0 to 31:

``07 0B 0D 0E 13 15 16 19 1A 1C 25 26 29 2A 2C 31 32 34 38 43 45 46 49 4A 51 52 54 58 61 62 64 68`` (hex)

Check bit c has column ``1 << c``. On a return, the syndrome is the XOR of the data's computed check and the stored check inverted back. Three classes follow:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - 0
     - Clean
   * - Equal to one column
     - That bit is corrected (a check bit changes nothing in the data)
   * - Any other value
     - Uncorrectable: log record of kind 2, ``UNCORRECTABLE`` counts it, the frame is unchanged

After correction the word's tag is compared with the lookup's tag. If equal, the lookup is a hit: ``HITS`` counts it and the 25 correction bits are XORed into the frame word of the lookup's patch and type. If not, it is a miss: log record of kind 1, ``MISSES`` counts it, and the frame is unchanged. Note that an all-zero and an all-one word are both uncorrectable.

Frame, logical parities and branch bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame holds 25 bits for each patch and type (qubit q = 5 row + column). The logical parity of patch p, type X is the XOR of its X frame bits 0, 5, 10, 15 and 20; for type Z it is the XOR of its Z frame bits 0 to 4. The port's branch bit p is the logical parity of patch p, type X. A round is complete when all eight of its lookups have returned and been applied. A packet that makes no lookups (cases 1 and 2 of Round processing, or any round while ``decode_en`` is 0) never completes. Rounds complete in order.

Writing 1 to ``CTRL.frame_clear`` clears the frame, so the logical parities and branch bits become 0. A link reset clears neither; a core reset clears both.

The branch vector has port i's branch bit p at bit 4i + p. Every port gets the whole vector. A port's branch bits reach every port's vector one core cycle after its parities change.

Transmit
~~~~~~~~

Each port sends one 128-bit packet every 16 core cycles from the end of core reset, with the same beat and frame format as the receive link. ``tx_fclk`` is ``core_clk`` divided by 2 and is low in reset. The transmit link is edge aligned: data and frame bits change with each ``tx_fclk`` edge. The bits sent after a rising ``tx_fclk`` edge are beat bits [7:0], those after the falling edge beat bits [15:8]. ``tx_d`` and ``tx_frame`` are 0 in reset. The first rising edge of ``tx_fclk`` after reset starts beat 0 of the first packet.

.. list-table:: Transmit packet
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Logical parities, patch p type t at bit 2p + t
   * - [23:8]
     - Sequence number of the last complete round (0 before any)
   * - [55:24]
     - Branch vector
   * - [56]
     - Link up
   * - [57]
     - ``CTRL.decode_en``
   * - [111:58]
     - 0
   * - [127:112]
     - CRC-16 as on the receive link

Fields [57:0] are registered at the ``core_clk`` edge one cycle before the edge that launches beat 0, so the parities and round number always belong together.

Log stream
----------

A record is sent in each cycle where ``log_valid`` and ``log_ready`` are both 1. ``log_valid`` stays 1 and ``log_data`` holds until the record is taken. Records of one port and one source come in the order they arose; the order between sources and ports is free.

.. list-table:: Log record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:61]
     - Port number
   * - [60:59]
     - Kind: 1 tag miss, 2 uncorrectable word, 3 lost round
   * - [58:56]
     - Lookup j (0 for kind 3)
   * - [55:40]
     - Sequence number of the round. Kind 3: the number of the packet that arrived
   * - [39:16]
     - Kinds 1 and 2: the lookup's window. Kind 3: bits [31:16] the expected sequence number, bits [39:32] 0
   * - [15:9]
     - Kinds 1 and 2: the lookup's tag. Kind 3: 0
   * - [8:2]
     - Kind 1: the tag read from the table (after correction). Kind 2: the syndrome. Kind 3: 0
   * - [1:0]
     - 0

A port has ``NUM_HASH`` + 1 record sources: one for each lookup lane (lookup j is on lane j mod ``NUM_HASH``) and one for lost rounds. Each lookup source holds up to ``ceil(8 / NUM_HASH)`` records and the lost-round source one, ahead of an 8-entry queue that takes one record a cycle. A round of eight misses on an idle log therefore loses nothing. A record that finds its source full is dropped and counted in ``LOG_DROP`` of its source. The hub merges the eight ports round robin.

Registers
---------

APB3 with wait states. Reads of unmapped addresses return 0, and writes to them are ignored, both without error. Bits that a register does not define read 0, and writes to them are ignored. A write-only register reads 0, without error. ``apb_pslverr`` is 1 only where stated below. Every transfer takes at least 4 ``apb_clk`` cycles from ``apb_psel``, because it crosses into ``core_clk`` and back.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Block
   * - 0x0000 to 0x0FFF
     - Hub registers
   * - 0x1000 + 0x1000 i
     - Registers of port i (i = 0 to 7), 0x1000 bytes each
   * - 0x9000 to 0x9FFF
     - Broadcast: a write goes to the same offset in every port, and ends with ``apb_pslverr`` if any port refuses it. Reads return 0

.. list-table:: Hub registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0xBB5D0000 + ``NUM_HASH``
     - Identification and engine count
   * - 0x004
     - ``LINK_RESET``
     - RW
     - 0x00
     - Bit i holds the receive domain of port i in reset
   * - 0x008
     - ``TABLE_ADDR``
     - RW
     - 0
     - Bits [10:0], the word for the next table write or read. Incremented by 1 after each write of ``TABLE_WDATA``
   * - 0x00C
     - ``TABLE_WDATA``
     - WO
     - 
     - Writing bits [31:0] = {tag, correction} writes the encoded word, XOR ``TABLE_ERRMASK``, at ``TABLE_ADDR`` in all eight banks
   * - 0x010
     - ``TABLE_ERRMASK_LO``
     - RW
     - 0
     - Bits [31:0] of the 39-bit mask XORed into every written word
   * - 0x014
     - ``TABLE_ERRMASK_HI``
     - RW
     - 0
     - Bits [38:32] of the mask in [6:0]
   * - 0x018
     - ``TABLE_READ``
     - WO
     - 
     - Writing bank number b in bits [2:0] reads the stored word at ``TABLE_ADDR`` from bank b into ``TABLE_RDATA``
   * - 0x01C
     - ``TABLE_RDATA_LO``
     - RO
     - 0
     - Bits [31:0] of the word read
   * - 0x020
     - ``TABLE_RDATA_HI``
     - RO
     - 0
     - Bits [38:32] of the word read in [6:0]

The APB transfer that writes ``TABLE_WDATA`` or ``TABLE_READ`` ends after the bank operation, so a read of ``TABLE_RDATA`` that follows sees its result.

.. list-table:: Port registers (offset from the port's base)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - Bit 0 ``decode_en`` (reset 0). Bit 1 ``frame_clear``, bit 2 ``counter_clear``: writing 1 acts once and reads 0
   * - 0x004
     - ``STATUS``
     - RO
     - Bit 0 link up, bit 1 reference held
   * - 0x008
     - ``ROUNDS_RX``
     - RO
     - Accepted packets (cases 1 and 3 of round processing)
   * - 0x00C
     - ``ROUNDS_DONE``
     - RO
     - Complete rounds
   * - 0x010
     - ``HITS``
     - RO
     - Lookups that hit
   * - 0x014
     - ``MISSES``
     - RO
     - Lookups that missed
   * - 0x018
     - ``UNCORRECTABLE``
     - RO
     - Uncorrectable words
   * - 0x01C
     - ``LOST``
     - RO
     - Lost rounds
   * - 0x020
     - ``CRC_ERR``
     - RO
     - Packets with a bad check
   * - 0x024
     - ``FRAME_ERR``
     - RO
     - Framing errors
   * - 0x028
     - ``LAT_MAX``
     - RO
     - Largest lookup latency, in core cycles, over qualifying rounds
   * - 0x02C
     - ``LAT_ROUNDS``
     - RO
     - Qualifying rounds: complete rounds in which no return was marked as having waited for a bank
   * - 0x030 + 4s
     - ``LOG_DROP`` s
     - RO
     - Dropped records of source s: s = 0 to ``NUM_HASH`` - 1 for the lookup lanes, s = ``NUM_HASH`` for lost rounds
   * - 0x050
     - ``LAST_SEQ``
     - RO
     - Sequence number of the last complete round
   * - 0x054
     - ``CORRECTED``
     - RO
     - Returned words with a single-bit error, corrected (added in release 1.1; in 1.0 the offset is unmapped and reads 0)
   * - 0x060 + 4n
     - ``FRAME`` n
     - RO
     - Frame word of patch n/2, type n mod 2, in bits [24:0]
   * - 0x080
     - ``BRANCH``
     - RO
     - Bits [3:0] the port's branch bits
   * - 0x400 + 0x80 n + 4b
     - ``NET`` n, b
     - RW
     - Network n (0 to 7), output bit b (0 to 16): tap k in bits [5k+4:5k], k = 0 to 5

Counters are 32 bits wide, wrap, and are cleared by core reset and by ``counter_clear``, which also clears ``LAT_MAX``. ``CORRECTED`` counts every returned word whose syndrome equals one column of the code, a data bit or a check bit, whether the lookup then hits or misses. Uncorrectable and clean words are not counted in it. With ``NUM_HASH`` = 2 both lanes can return a corrected word in the same cycle, and each of them counts. The latency of a round counts core cycles from the cycle that registers its detection events (cycle 0) to the cycle that registers its last corrected word. With ``NUM_HASH`` = 2 and no bank waits it is 10; the bound is 12.

A write to ``NET`` while ``decode_en`` is 1 ends with ``apb_pslverr`` = 1 and changes nothing. Set ``decode_en`` to 0, write the networks, then set it to 1 again. The first round after ``decode_en`` rises uses only whole networks.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and lookups on one bank and address
     - A write takes one cycle of every bank and wins over lookups in that cycle. A lookup granted before the write reads the old word, one granted after it the new word
   * - Several lanes on one bank
     - Each bank serves one lookup a cycle; the others wait, in order on each lane, and their returns are marked as having waited. Which lane goes first is free
   * - A round's lookups held back by bank conflicts while the port's next round starts
     - Allowed. With aligned boards the last return of a round can reach ``lkr_`` up to 15 cycles after the round's first request (16 with a table write between). Each lookup keeps its own round's sequence number, window and tag until it returns, so records and frame updates belong to the right round
   * - ``counter_clear`` and returned words
     - Timed at the partition's ports: the clear splits the returns where the ``cfg_req`` of the ``CTRL`` write reaches the partition (cycle c). A word on ``lkr_`` in cycle c or earlier is counted before the clear, so no counter holds it after the clear. A word in cycle c + 1 or later is counted after it. This holds for one or two corrected words in the same cycle, and ``HITS``, ``MISSES``, ``UNCORRECTABLE`` and ``CORRECTED`` split the returns alike
   * - ``frame_clear`` and returned words
     - As for ``counter_clear``: a word on ``lkr_`` in cycle c or earlier is cleared with the frame, one in cycle c + 1 or later is applied after the clear. The parities and branch bits follow the frame
   * - A read of a counter and returned words
     - A read whose ``cfg_req`` reaches the partition in cycle r returns the count of words that reached ``lkr_`` up to cycle r - 2. Words in cycles r - 1 and r, one or two a cycle, are in the next read. This holds for ``CORRECTED`` as for ``HITS``, ``MISSES`` and ``UNCORRECTABLE``
   * - Several log sources in one cycle
     - Each source keeps its records; the order between sources is free
   * - A network write while decoding
     - Refused with ``apb_pslverr``; nothing changes
   * - ``TABLE_READ`` and lookups
     - As a write: one cycle of the chosen bank, ahead of lookups
   * - APB transfer during core reset
     - Ends with ``apb_pslverr``, also when the reset arrives while the transfer waits. A transfer that started while the core was in reset has no effect. One that was already under way may have been executed by the core before the reset took hold, and then its effect stays (a table write, for example), so you must rewrite a table word whose write ended with ``apb_pslverr`` after a core reset. No transfer executes after the reset. The APB side learns of a core reset through a synchronizer, so a transfer that ends within 4 ``apb_clk`` cycles after ``core_rst_n`` falls may instead end without error, and has then been executed
   * - APB transfer during APB reset
     - ``apb_pready`` and ``apb_pslverr`` are 1 and ``apb_prdata`` is 0. A transfer that the core side had taken before the reset still completes there, and no transfer executes after the reset

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - Every ``core_clk`` and receive domain: counters, frames, branch bits, windows, references, network taps, ``LINK_RESET``, the lookup queues and the log. Bank contents are kept
     - 50 ns with ``core_clk``, ``apb_clk`` and every ``rx_fclk`` running
   * - ``apb_rst_n``
     - The APB interface only
     - 50 ns with ``apb_clk`` and ``core_clk`` running
   * - ``LINK_RESET`` bit i
     - Port i's receive domain and the core side of its elastic buffer. The link goes down, so the reference, sequence number and windows are forgotten. Frame, branch bits, counters and networks are kept
     - As written: set and cleared by two APB writes

Both reset pins may be asserted at any time, without regard to any clock. Each domain takes the reset within three edges of its own clock after the pin falls, and releases it on its own clock. From 20 core cycles after ``core_rst_n`` rises, and 4 ``apb_clk`` cycles after the later of the two resets rises, the hub is ready: an APB transfer may start in the first ``apb_clk`` cycle after that. In reset, ``log_valid`` is 0, ``tx_d``, ``tx_frame`` and ``tx_fclk`` are 0, and no beat is taken from a board link. Each reset synchronizer holds its domain for four edges after the pin rises, so ``tx_fclk`` first rises on the fifth rising ``core_clk`` edge after ``core_rst_n`` rises (the sixth where the pin rises within a setup time of an edge), never earlier. A link that leaves reset takes beats from its next beat with frame ``11``.

Port partition
--------------

``bb_port`` has the board link (``rx_fclk``, ``rx_d[7:0]``, ``rx_frame``, ``tx_fclk``, ``tx_d[7:0]``, ``tx_frame``) as above, and these ports. Every one of them is registered inside the partition, except ``log_ready``. It reaches the load enable of the log output register through a few gates, because a valid and ready handshake that takes a record in every cycle cannot register its ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and the die's core reset
   * - ``rx_rst_n``
     - in
     - Receive reset, low while ``core_rst_n`` is low or the port's ``LINK_RESET`` bit is 1
   * - ``lkq_valid[NUM_HASH-1:0]``, ``lkq_addr[11 NUM_HASH-1:0]``
     - out
     - Lookup request on lane e: bank address in ``lkq_addr[11e+10:11e]``
   * - ``lkq_credit[NUM_HASH-1:0]``
     - in
     - One pulse for each entry that leaves the lane's queue at the top. Each lane starts with 4 credits after reset
   * - ``lkr_valid[NUM_HASH-1:0]``, ``lkr_data[39 NUM_HASH-1:0]``, ``lkr_waited[NUM_HASH-1:0]``
     - in
     - Lookup return on lane e: the stored word and whether its request waited for a bank. Returns come in request order on each lane
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - Register request, a one-cycle pulse on ``cfg_req``; ``cfg_addr`` is the word address within the port's 0x1000 bytes
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     - One-cycle answer to each request, with its error flag and read data
   * - ``br_out[3:0]``, ``br_in[31:0]``
     - out, in
     - The port's branch bits and the whole vector
   * - ``log_valid``, ``log_data[63:0]``, ``log_ready``
     - out, out, in
     - Records with port number 0
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - Scan shift enable, which also opens every clock gate, and the partition's two chains

Every lookup and configuration transfer between a partition and the top crosses one register on each side, so each leg between them is one core cycle.

.. list-table:: Lookup of ``NUM_HASH`` = 2 without waits, cycle by cycle
   :header-rows: 1

   * - Registered at the end of cycle
     - Where
     - Content
   * - 0
     - ``bb_event``
     - Detection events of the round
   * - 1 to 4
     - ``bb_hash``, partition ``lkq_`` output register
     - Two lookups a cycle (lookup j in cycle 1 + j / ``NUM_HASH``)
   * - 5
     - Top lane queue, next to the partition
     - Request; the top sends a credit on ``lkq_credit`` in the cycle after it grants the request
   * - 6
     - SRAM address and enable, driven by the allocator from the queue heads
     - Grant; the SRAM samples its address at the end of this cycle
   * - 7
     - Strip return register of each bank
     - SRAM read data
   * - 8
     - Lane return register at the strip edge, drives ``lkr_``
     - Return crossbar
   * - 9
     - Partition ``lkr_`` input register
     - Returned word and waited bit
   * - 10
     - ``bb_secded``
     - Corrected word, tag compare, frame update in the next cycle

A request waits when its queue head is not granted in the cycle after it entered the queue; its return then has ``lkr_waited`` = 1. The configuration bus answers every ``cfg_req`` with exactly one ``cfg_ack``, at least two cycles later, and the top issues no new request to a port until the previous one is answered.
