Specification
=============

Bowerbird-SDH is the syndrome decoder hub of a multi-board quantum control system. It is one ASAP7 die that runs at 1.0 GHz and serves eight readout boards. Each board has its own port partition (``bb_port``). The eight partitions share one netlist and are placed four down the west edge in orientation R0 and four down the east edge in orientation MY. The top level (``bb_hub``) holds eight table banks (``fakeram7_2048x39``), the two lookup crossbars, the APB3 slave, the configuration bus, the branch vector and the log merge.

A board sends one measurement round every 16 ns over a source-synchronous link of eight DDR data lanes, a frame lane and a forwarded clock. Its partition forms the detection events of the board's four distance-5 patches, hashes each patch's X and Z events over a two-round window into a table address and a tag, and sends the round's eight lookups to the top. The top serves them from the banks of its side and returns the stored words. The partition corrects each word, compares its tag, updates the 200-bit Pauli frame and sends logical frame updates and the 32-bit branch vector back to the board. Tag misses, uncorrectable words and lost rounds go to the host as 64-bit records on the log stream.

Pins, packet formats and registers are given in Interface, and the lookup protocol and its models in Lookup protocol. Figures marked as estimates rest on the assumptions stated beside them and are replaced by measured figures once the runs that measure them have been made.

Data flow
---------

Port partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Function
   * - ``bb_rx_phy``
     - ``rx_fclk``
     - Captures the nine lanes on both edges next to the pins and forms 16-bit beats with their two frame bits
   * - ``bb_elastic``
     - ``rx_fclk`` to ``core_clk``
     - Asynchronous FIFO of 8 beats with Gray pointers through ``bb_sync``
   * - ``bb_event``
     - ``core_clk``
     - Assembles 8 beats into a packet, checks frame, CRC and sequence, forms detection events and keeps the 24-bit windows
   * - ``bb_hash_cfg``
     - ``core_clk``
     - Holds the eight hash networks (4,080 bits in 136 clock-gated words)
   * - ``bb_hash`` (``NUM_HASH`` copies)
     - ``core_clk``
     - Hashes one lookup a cycle with the window and network of that lookup, giving address [9:0] and tag [6:0]
   * - ``bb_lookup``
     - ``core_clk``
     - Issues lookups on ``NUM_HASH`` request lanes with credits and matches returns in order on each lane
   * - ``bb_secded`` (``NUM_HASH`` copies)
     - ``core_clk``
     - Hsiao (39,32) decoder and tag compare
   * - ``bb_frame``
     - ``core_clk``
     - Pauli frame (4 patches, 2 types, 25 qubits), logical parities and the port's 4 branch bits
   * - ``bb_tx``
     - ``core_clk``
     - One 128-bit packet every 16 cycles, launched by ``core_clk`` flops beside the divide-by-2 flop that makes ``tx_fclk``
   * - ``bb_log``
     - ``core_clk``
     - Forms records, stages them per source ahead of an 8-entry queue, and counts drops per source
   * - ``bb_regs``
     - ``core_clk``
     - Configuration bus slave, control, counters and the lookup latency monitor
   * - ``bb_corrected`` (release 1.1)
     - ``core_clk``
     - Counts corrected words for ``CORRECTED`` and adds the register to the read data, inside ``bb_regs``

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Function
   * - ``bb_apb``
     - ``apb_clk`` to ``core_clk``
     - APB3 slave with a four-phase request and acknowledge handshake into ``core_clk``
   * - ``bb_cfg``
     - ``core_clk``
     - Registered configuration bus to the partitions and the hub registers. Holds ``LINK_RESET`` and forms each ``rx_rst_n``
   * - ``bb_xbar`` (west, east)
     - ``core_clk``
     - Lane queues of 4 entries with credit return, allocation of 4 x ``NUM_HASH`` lanes onto the side's 4 banks, and the 39-bit return crossbar
   * - ``bb_table``
     - ``core_clk``
     - Encodes table writes and broadcasts them to all 8 banks, applies the error-injection mask, reads back from one bank
   * - ``bb_bank`` (8 copies)
     - ``core_clk``
     - Wrapper of ``fakeram7_2048x39`` with the bank's clock gate. Holds ``ce_in`` and ``we_in`` low while ``test_mode`` is 1
   * - ``bb_logmerge``
     - ``core_clk``
     - Round-robin merge of the 8 log streams with skid buffers. Writes the port number into each record
   * - ``bb_branch``
     - ``core_clk``
     - Gathers 4 branch bits from each port into the 32-bit vector and broadcasts it

Every bank holds the same X and Z tables, so a lookup can be served by any free bank of its side. West ports (0 to 3) use banks 0 to 3 and east ports (4 to 7) use banks 4 to 7, and no lookup crosses the die.

SRAMs, clock gates, synchronizers, reset synchronizers and the clock divider stand behind wrappers (``bb_bank``, ``bb_clock_gate``, ``bb_sync``, ``bb_reset_sync``, ``bb_clock_div2``). The RTL instantiates only RVT (``_R``) cells, because the kit's simulation models cover RVT alone. The layout turns the clock gates into their LVT twins, which have the same function (Core clock budget).

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Each bank's clock comes from its own ``bb_clock_gate`` inside ``bb_bank``, so a bank is clocked only in the cycles it is enabled. ``scan_en`` opens every gate, so a bank is clocked while the chains shift, with ``ce_in`` and ``we_in`` held low. The top's registers keep the free-running clock (Release 1.2, Clock gating).

Each bank's gate opens on the bank's ``ce_in``, the enable after the ``test_mode`` hold. The SRAM keeps its read data while ``ce_in`` is low, so the strip takes the same word after a read as with a free-running clock. The gate's enable must settle before the clock edge at the gate, which comes one gate delay ahead of the bank's clock pin (Core clock budget).

Lookup path
-----------

Hashing and issue
~~~~~~~~~~~~~~~~~

The eight lookups of a round go in the order X0, Z0, X1, Z1, X2, Z2, X3, Z3. Lookup j is hashed by engine j mod ``NUM_HASH`` in hash cycle floor(j / ``NUM_HASH``) and leaves on request lane j mod ``NUM_HASH``. Hashing a round therefore takes 4, 3 or 2 cycles for ``NUM_HASH`` of 2, 3 or 4. The engine registers the next cycle's network selection one cycle early, because the per-cycle choice of network drives the select fan-out of every tap multiplexer.

Latency
~~~~~~~

The latency of a round is defined in Interface, Registers, and its bound is 12 cycles. Every stage below is one register, and each leg between the partition and the top crosses one register on each side.

.. list-table:: Registered at the end of cycle, without bank waits
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - ``NUM_HASH`` = 2
     - 3
     - 4
   * - Detection events in ``bb_event``
     - 0
     - 0
     - 0
   * - Last lookup hashed, in the partition's ``lkq_`` register
     - 4
     - 3
     - 2
   * - Top lane queue, beside the partition
     - 5
     - 4
     - 3
   * - Grant, SRAM address and enable (sampled by the SRAM)
     - 6
     - 5
     - 4
   * - SRAM read data in the strip return register
     - 7
     - 6
     - 5
   * - Return crossbar, lane return register at the strip edge
     - 8
     - 7
     - 6
   * - Partition ``lkr_`` register
     - 9
     - 8
     - 7
   * - Corrected word and tag compare in ``bb_secded``
     - 10
     - 9
     - 8
   * - Spare cycles against the bound of 12
     - 2
     - 3
     - 4

The last lookup leaves the hash engines in cycle 1 + floor(7 / ``NUM_HASH``), and six register stages follow it. The frame update is registered in the cycle after the corrected word and is not counted.

The spare cycles are reserved for the two long legs of the top, the allocation leg to the SRAM and the return crossbar. You add a second register to either leg only where a routed timing report shows the need. Each such register adds one cycle to every lookup and must be entered in the table above.

Top legs
~~~~~~~~

Every leg is one cycle from flop to flop, timed at SS with a 5% derate on cells and nets and 30 ps of setup uncertainty. The SRAM has a typical view only, so it is derated by 10%. Its 218 ps clock-to-output then counts as 240 ps and its 50 ps setup and hold as 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Leg
     - Path
     - Longest wire (estimate)
   * - Request
     - Partition ``lkq_`` register to the top lane queue
     - 40 um, across one bank column
   * - Allocation
     - Queue heads through the allocator to the SRAM address pins
     - 170 um along the strip
   * - SRAM read
     - SRAM clock to the strip return register beside its read data pins
     - a few um
   * - Return crossbar
     - Strip return register through a 4:1 select to the lane return register
     - 340 um along the strip
   * - Return
     - Lane return register to the partition ``lkr_`` register
     - 40 um, across one bank column

With about 55 ps of clock-to-output and 30 ps of setup at the ends, a leg has about 885 ps for logic and wire, and about 840 ps after the derate (estimate). A 340 um wire on M5 has a distributed RC delay of about 145 ps by the platform's layer values (19.3 ohm/um and 0.17 fF/um) before repeaters. Each leg is therefore expected to close in one cycle with most of the period left for the allocator or the select (estimate, to be confirmed by the routed timing of the top legs).

Every SRAM input needs 55 ps of hold at every corner. Leave room in the strip beside each bank's pins for about five hold buffers an input (estimate).

Credits and bank conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane starts with 4 credits, one for each entry of its queue in the top. A credit comes back five cycles after its lookup was issued at the earliest (queue, grant, credit sent, credit registered in the partition). A lane issues at most ceil(8 / ``NUM_HASH``) lookups a round, which is 4 at most, so credits never stop a lane that does not wait for a bank.

With board phases staggered, no two lanes of a side want a bank in the same cycle and no lookup waits. With phases aligned, a side receives 32 lookups a round (4 ports x 8) at up to 4 x ``NUM_HASH`` a cycle. Any allocator that grants every free bank to a waiting queue head clears them in about 12 cycles after they arrive. There are at most 8 cycles in which all 4 banks are busy, and at most 4 more for the last lane's own entries. That is less than a round, so bank waits delay lookups but never accumulate from round to round. Rounds with waits are left out of the latency maximum (see Interface, Registers).

Rounds and throughput
---------------------

Round timing
~~~~~~~~~~~~

A round is 16 core cycles. The board sends 128 data bits and 16 frame bits on eight data lanes and a frame lane at 1 Gb/s each. That is eight beats of 16 data bits and 2 frame bits, one beat for each 2 ns cycle of the 500 MHz forwarded clock.

Elastic buffer
~~~~~~~~~~~~~~

``bb_elastic`` writes one beat every ``rx_fclk`` cycle. The core side takes a beat in every cycle in which the buffer is not empty, except that ``bb_event`` may hold back the next beat for at most 2 cycles after a round's last beat while that round starts. The reader is twice as fast as the writer, so the buffer holds only the beats that are still crossing.

.. list-table:: Worst-case crossing time of one entry
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - Write pointer sampled by the first core stage (a metastable first sample is resolved by the next edge)
     - 2 ns
   * - Second core stage
     - 1 ns
   * - Hold after a round's last beat
     - 2 ns
   * - Entry read, read pointer registered
     - 1 ns
   * - Read pointer sampled by the first ``rx_fclk`` stage (metastable first sample as above)
     - 4 ns
   * - Second ``rx_fclk`` stage, seen by the write side's full check
     - 2 ns
   * - Total from write to the writer seeing the entry free
     - 12 ns

In 12 ns the writer adds at most 6 more beats. The writer therefore never sees more than 7 of the 8 entries in use, and the buffer never blocks a write.

A frequency offset between the board and the hub does not change this, because the bound holds for each entry and not on average. With the board fast by a fraction e, the writer adds at most floor(6 / (1 - e)) beats in 12 ns, which stays under 8 for any e under 25%. ``rx_fclk`` is within 300 ppm of 500 MHz (Interface, Receive), so e is at most 3 x 10^-4 and the writer adds at most 6 beats. The offset shows in two places. The transmit side sends the latest complete round every 16 core cycles, so a board faster than the hub by e has one round in every 1/e that is not named in any transmit packet (its frame changes are carried by the next packet), and a slower board has one round in every 1/e named twice. A faster board's rounds also arrive 16 / (1 + e) ns apart, so the core registers two of them 15 cycles apart where they straddle a core edge, and the cycle of synchronizer jitter in the write pointer's crossing takes one more: rounds of a port can start 14 core cycles apart (Lookup protocol, Decisions).

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Quantity
     - Per port
     - Per side
     - Die
   * - Lookups per round
     - 8
     - 32
     - 64
   * - Lookups per core cycle
     - 0.5
     - 2
     - 4
   * - Bank reads per core cycle available
     -
     - 4
     - 8
   * - Bank load
     -
     - 50%
     - 50%

A table write or a ``TABLE_READ`` takes one cycle of the banks. An APB transfer takes at least 4 ``apb_clk`` cycles (40 ns), so table traffic uses at most one bank cycle in 40, or 2.5%.

Measured figures
~~~~~~~~~~~~~~~~

The testbench's workload run drives all eight boards with back-to-back rounds and reports two figures, held to these limits.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Limit
     - Definition
   * - ``round_cycles``
     - 16
     - Core cycles per completed round, for the slowest port. A round counts only when all eight of its returns have been applied
   * - ``lookup_latency``
     - 12
     - ``LAT_MAX`` at the end of the run, printed beside ``LAT_ROUNDS``

The run fails on any lost round or dropped record, and when too few rounds qualify for the latency maximum. The sustained round rate follows the boards' clocks, so every ``rx_fclk`` must run at exactly 2.000 ns. To make rounds qualify, stagger the boards of a side by 4 core cycles. At ``NUM_HASH`` = 2 each port's hashing then has its own 4-cycle slot of the round, and at most 4 requests of a side meet in one cycle even when the crossing shifts a port by a cycle.

Table words and SEC-DED
-----------------------

A table word is 39 bits: 25 correction bits, the 7-bit tag and 7 check bits (field positions in Interface, Table word and decoding). The check bits follow a Hsiao odd-weight-column code over the 32 data bits ("ECC SECDED Codes: Design & Applications", sections 1 and 2). The data columns are the constants ``HSIAO_COLUMN`` of ``bb_pkg``.

All 32 data columns have weight 3. There are 35 columns of weight 3 in 7 bits, and the three left out are 0x23, 0x4C and 0x70. They were chosen so that the row weights are 14, 14, 14, 14, 14, 13 and 13. Each check bit is then the XOR of at most 14 data bits, and the seven encoder and syndrome trees have equal depth.

Because every column, data or check, has odd weight, a single error gives an odd syndrome equal to its column, and a double error gives a nonzero even syndrome, which is never a column. Of the 64 odd syndromes, 39 are columns (32 data and 7 check bits), and the other 25 (the 3 unused weight-3 values, all 21 of weight 5, and 0x7F) are uncorrectable. The decoder therefore has three classes: zero (clean), equal to one column (that bit is corrected), and every other value (uncorrectable).

The check bits are stored inverted, so that the two words that a stuck bus or a dead return lane is likely to give are both uncorrectable.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Word read
     - Computed check of the data
     - Stored check inverted back
     - Syndrome
   * - All zero
     - 0x00
     - 0x7F
     - 0x7F, weight 7
   * - All one
     - 0x60 (rows 5 and 6 have odd weight)
     - 0x00
     - 0x60, weight 2

Neither syndrome is zero or a column, so both words are uncorrectable and logged. Without the inversion the all-zero word would be a valid word with tag 0, and a dead return lane would give silent hits.

Hash networks
-------------

Network n (n = 2p + t, for patch p and type t) has 17 output bits. Each output bit is the XOR of 6 taps, and each tap is a 5-bit index into the 24-bit window, where 24 to 31 select nothing. The configuration is 8 networks x 17 bits x 6 taps x 5 bits = 4,080 bits. It is kept in 136 words of 30 bits, one for each network and output bit (register ``NET`` n, b), and each word has its own clock gate (``bb_clock_gate``), so 136 gates serve 4,080 flops.

Each engine has 17 x 6 = 102 tap multiplexers of 24 inputs. Their selects come from the network of the current lookup, chosen from 8 networks each cycle. That select fan-out and its wiring are the partition's critical paths and its main congestion risk at 62% utilization.

A network word can be written only while the port's ``decode_en`` is 0 (see Interface, Registers). A network written word by word during traffic would hash rounds with a mix of old and new taps. Writing one network takes 17 APB transfers, at least 680 ns or 42 rounds, and a wrongly hashed lookup matches a stored tag about once in 128 and applies a wrong correction silently.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 13 13 34

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Target
   * - ``core_clk``
     - Die pin, south center
     - 1.0 ns
     - 10 ns
     - Insertion at most 600 ps from the pin to any flop. Skew at most 100 ps over the die and 80 ps within a partition
   * - ``rx_fclk_i``
     - Board i, die pin
     - 2.0 ns
     - 10 ns
     - Asynchronous to every other clock. Insertion at most 250 ps
   * - ``tx_fclk_i``
     - ``core_clk`` divided by 2 in partition i
     - 2.0 ns
     - 20 ns
     - At most 700 ps from the ``core_clk`` pin to the ``tx_fclk`` pin
   * - ``apb_clk``
     - Die pin, north
     - 10 ns
     - 10 ns
     - Asynchronous to every other clock

Setup uncertainty is 30 ps on every clock except ``apb_clk``, which has 300 ps. Hold uncertainty is 8 ps. Timing uses 5% OCV derates, early and late, on cells and nets, and 10% on the SRAM. Setup is checked at SS (0.63 V, 100 C), hold at SS and FF.

.. list-table:: Port budgets in ``func``, at the die pins
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget
   * - ``rx_d``, ``rx_frame``
     - ``rx_fclk_i``
     - Valid from 200 ps before to 200 ps after each edge, both edges
   * - ``tx_d``, ``tx_frame``
     - ``tx_fclk_i``
     - Switch within 50 ps of each edge, both edges
   * - ``apb_p*``
     - ``apb_clk``
     - Input and output delay 4.5 ns
   * - ``log_*``
     - ``core_clk``
     - Input and output delay 550 ps

In the partition's constraints the clocks are ``core_clk``, ``rx_fclk``, ``tx_div2`` (generated on the output of the divider's buffer in ``bb_clock_div2``, never on the flop) and ``tx_fclk`` (generated on the output port). In the top's constraints they are ``core_clk``, ``apb_clk``, ``rx_fclk_0`` to ``rx_fclk_7`` and ``tx_fclk_0`` to ``tx_fclk_7``.

Core clock budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Part
     - Budget
     - Against the target
   * - Die pin to each partition ``core_clk`` pin
     - 250 ps
     - All eight pins within 30 ps of each other
   * - Partition pin to flop
     - 200 ps
     - Skew at most 50 ps, against 80 ps allowed
   * - Insertion, pin to flop
     - 450 ps
     - 150 ps below 600 ps
   * - Skew over every flop and SRAM clock pin of the die
     - 90 ps
     - 30 + 50 = 80 ps among partition flops. 10 ps kept against 100 ps

The partitions share one netlist, so each partition's internal skew adds to the spread between the partition pins. A partition that used its full 80 ps would leave 20 ps for the spread of eight pins up to 350 um apart. The split above gives the pins 30 ps and the partition 50 ps.

The tree matches the partition pins with equal wire rather than with added cells. The pin at south center feeds a root buffer and a trunk up the spine to the die's mid-height. There it splits into a north and a south branch to sub-roots at the quarter heights, and each sub-root splits to two taps at the mid-heights of the partitions beside it. Each tap drives west and east to two partition pins. With the floorplan below, every partition pin is reached over the same route of about 465 um (229 um of trunk, 114 um to a sub-root, 57 um to a tap and 64 um across the center column). The pins then match at SS and FF alike. Cell padding would match one corner only, because ASAP7 has a single RC set. The strips' flops and the SRAM clock pins hang on local trees from the sub-roots, balanced to the partitions' internal insertion.

The tree builder works with LVT buffers, and the clock gates are the RTL's RVT cells. In the partition that tree took 221 ps at SS, past its 200 ps. Once a tree is built, every repeater below the partition's ``core_clk`` pin and below the top's two local roots is turned into its SLVT twin, and every clock gate into its LVT twin, at the same footprint. These are a few hundred cells, and the logic keeps its RVT and LVT cells, since the partition's repairs may not use SLVT. The trunk and the taps stay LVT. The top's M7 straps leave the trunk's tracks free over the die's centre line, so the trunk stays on M7 (Release 1.2, Clock trunk). The top's registers are then aimed 5 ps ahead of the partitions' mean insertion, and each bank gate is padded until its bank's clock pin sits with them.

Each bank's clock gate stands within a few um of the bank's clock and enable pins and drives the clock pin alone, in place of the bank's clock buffer. Its enable is the allocation leg's ``ce_in`` path, which must now meet the gate's setup at the gate's clock pin instead of the SRAM's 55 ps at the bank's clock pin. On the layout of release 1.1 that path had 70.5 ps of setup slack at SS (worst bank, sign-off of the 1.1 top). The gate's delay of about 40 to 50 ps at SS is taken from that slack where the bank's clock pin keeps its arrival (estimate), so keep the allocator beside the banks' pins and give the gate's enable priority in repair. The other gates stand beside their groups, with the gated flops on a local tree below each gate. The log output's two gates take their enable from ``log_ready``, whose 550 ps input delay leaves about 250 ps for the logic and the gate's setup (estimate).

Transmit clock
~~~~~~~~~~~~~~

``tx_fclk`` is made by a divide-by-2 flop in the partition, whose clock is a ``core_clk`` leaf. The chain after that leaf uses LVT cells.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the ``tx_fclk`` path
     - Budget
     - Basis
   * - Die pin to partition pin
     - 250 ps
     - Core budget
   * - Partition pin to the divider flop
     - 200 ps
     - Core budget
   * - Divider clock-to-output
     - 80 ps
     - Estimate
   * - Generated-clock buffer
     - 30 ps
     - Estimate
   * - Partition and die port buffers
     - 45 ps
     - Estimate
   * - Wire
     - 35 ps
     - Estimate
   * - Transmit chain (the four lines above)
     - 190 ps
     - Budget
   * - Check, 1.05 x (250 + 200 + 190)
     - 672 ps
     - 28 ps below 700 ps

The check applies the 5% late derate to the whole path from the ``core_clk`` pin to the ``tx_fclk`` pin. With the first aims (300 ps to the partition pin and 250 ps inside) the same chain gave 705 to 740 ps before the derate.

Receive clock
~~~~~~~~~~~~~

Each ``rx_fclk`` drives only its partition's receive logic on a short tree from the pin. Aim for an insertion of 100 to 150 ps against the 250 ps target, with the capture flops balanced. Sign-off also requires the registers on port paths to be clocked close to the clock's mean arrival (for ASAP7, within 5% of the period or 30 ps), and a short tree keeps that spread small.

Board link timing
-----------------

Receive window
~~~~~~~~~~~~~~

Each receive bit is valid for 200 ps on either side of its edge at the pin (see the port budgets above). For a lane, let d be its pin-to-flop data delay minus the clock's insertion to its capture flop. The requirements allow d from -80 to +120 ps on every lane, at SS and FF, in both orientations.

The setup slack is 200 - d - 30 - t_setup - OCV, and the hold slack is 200 + d - 8 - t_hold - OCV. The table uses a flop setup of about 30 ps, a flop hold of about 15 ps and a receive tree of 150 ps (estimates). OCV is 5% of the data and clock delays together, 0.05 x (300 + d) ps.

.. list-table:: Receive slack at SS (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane offset d
     - OCV
     - Setup slack
     - Hold slack
   * - -80 ps (budget limit)
     - 11 ps
     - 209 ps
     - 86 ps
   * - -70 ps (design point - 50)
     - 12 ps
     - 199 ps
     - 96 ps
   * - -20 ps (design point)
     - 14 ps
     - 146 ps
     - 143 ps
   * - +30 ps (design point + 50)
     - 17 ps
     - 94 ps
     - 191 ps
   * - +120 ps (budget limit)
     - 21 ps
     - -1 ps
     - 276 ps

The top of the allowed range fails setup, and it fails by 11 ps if the tree uses its full 250 ps. The design point is therefore d = -20 ps with every lane within 50 ps of it, which keeps more than 90 ps of slack on both sides. At FF the delays and OCV shrink, and the slack for a given d is larger. The capture flops sit within 10 um of their pins so that d is set by the tree and short matched wires.

Transmit window
~~~~~~~~~~~~~~~

The transmit lanes are compared with ``tx_fclk`` at the pin on the same edge. Let the offset be the time a lane switches minus the time of the ``tx_fclk`` edge, both at the pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Allowed offset
     - Early limit
     - Late limit
   * - Requirement at the pin
     - -50 ps
     - +50 ps
   * - After 8 ps hold and 30 ps setup uncertainty
     - -42 ps
     - +20 ps
   * - After OCV, 5% on about 150 ps of separate path on each side
     - -27 ps
     - +5 ps
   * - Design point
     - -10 ps
     - -10 ps
   * - Margin from the design point
     - 17 ps
     - 15 ps

The launch flops and the divider flop share one clock leaf, and every lane and the clock use the same LVT output chain with equal route lengths. Note that the generated-clock buffer (about 30 ps) stands in the clock path alone. With bare chains the data would lead by about 30 ps, outside the early limit, so every lane path needs about 20 ps of added delay to land at -10 ps. The per-lane skew table shows the offset of all sixteen links at SS and FF.

At the top, every lane and every ``tx_fclk`` leaves its partition pin through one LVT ``BUFx6f`` placed 1 um from the die edge, level with its die pin, and kept out of timing repair. The top then adds no skew of its own between a lane and its clock.

Timing exceptions
~~~~~~~~~~~~~~~~~

Two exceptions lie inside one clock. Both have a reason that is checked.

* A lane bit and the ``tx_fclk`` edge that frames it leave on the same ``core_clk`` edge, so the transmit lanes are checked on the launching edge (a multicycle of 0 for setup and -1 for hold). The testbench's board receiver fails a run if a lane changes at any time other than an edge of ``tx_fclk``.
* In ``func`` the paths from the die's ``scan_in`` pins and to its ``scan_out`` pins are false. With ``scan_en`` at 0 every flop takes D, not SI. The partitions' timing views carry their chain arcs without that condition. The equivalence check of the final netlist holds ``scan_en`` at 0 against the RTL, in which ``scan_in`` is unread, and so proves that ``scan_in`` reaches nothing.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Crossing
     - Direction
     - Scheme
   * - Receive beats
     - ``rx_fclk`` to ``core_clk``
     - Asynchronous FIFO in ``bb_elastic``. The Gray write pointer passes two ``bb_sync`` stages, and an entry is read only after its pointer has passed them
   * - FIFO read pointer
     - ``core_clk`` to ``rx_fclk``
     - Gray code through two ``bb_sync`` stages, for the full check
   * - Receive reset
     - ``rx_rst_n`` to ``rx_fclk``
     - ``bb_reset_sync``. ``bb_cfg`` forms ``rx_rst_n`` from the ``core_rst_n`` pin and the ``LINK_RESET`` bits without a register
   * - Receive reset into the core side
     - ``rx_rst_n`` to the partition's ``core_clk``
     - ``bb_reset_sync``. Resets the core side of the elastic buffer together with the core reset
   * - Link state
     - Receive domain's reset to ``core_clk``
     - ``bb_sync`` of the receive domain's synchronized reset, so the core side reports the link up only after the receive side has left reset
   * - Core side of the elastic buffer ready
     - ``core_clk`` to ``rx_fclk``
     - ``bb_sync``. The write side holds its pointer at 0 and writes nothing until it sees the core side out of reset
   * - Core reset
     - ``core_rst_n`` to every ``core_clk`` domain
     - ``bb_reset_sync`` in the top and in each partition
   * - APB reset
     - ``apb_rst_n`` to ``apb_clk``
     - ``bb_reset_sync``
   * - APB request
     - ``apb_clk`` to ``core_clk``
     - Four-phase handshake. The request passes ``bb_sync``, and address, direction and write data are held from its rise until the acknowledge returns
   * - APB acknowledge
     - ``core_clk`` to ``apb_clk``
     - The acknowledge passes ``bb_sync``. Read data and the error flag are held while it is high
   * - Core side busy
     - ``core_clk`` to ``apb_clk``
     - ``bb_sync``. A new request waits until the core side has answered the previous one, also one withdrawn by an APB reset
   * - Core-in-reset flag
     - ``core_clk`` to ``apb_clk``
     - ``bb_sync``

The synchronizers of the handshake, the busy state and the flag reset to 1, so that after its reset each side waits until it sees a real low. ``tx_fclk`` is derived from ``core_clk`` and is no crossing. The transmit lanes are timed against it as described above. ``log_valid``, ``log_ready`` and ``log_data`` are ``core_clk`` ports.

Every crossing path is bounded by a maximum delay of 1 ns, counted without clock latency, and has no hold check. The bound keeps the skew between Gray pointer bits well below a write period, and lets FIFO and handshake data settle before the pointer or request that exposes it leaves its second synchronizer stage. No other multicycle or false path is used inside one clock (see Timing exceptions).

Resets
------

What each reset clears, and what the ports do while it is asserted, is given in Interface, Resets. This section derives the minimum lengths and the ready rule.

``bb_reset_sync`` has two stages with asynchronous reset followed by two plain stages. When its input falls, the first two stages clear at once, and the output falls at the second clock edge. The flops behind it take the reset at the third edge. Because the plain stages make assertion synchronous, every synchronous-reset flop of the domain changes state on the same edge. When the input rises, the output rises at the fourth edge, or the fifth if the first edge misses the recovery window.

Minimum length
~~~~~~~~~~~~~~

A reset pin must stay low until every domain and handshake that it clears has taken the reset, so that all of them are in reset together. The times below count from the pin's fall, with every clock running.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - What must take the reset
     - Derivation
     - Time
   * - Every ``core_clk`` domain
     - 3 edges of 1 ns
     - 3 ns
   * - Every receive domain, through ``rx_rst_n``
     - 3 edges of 2 ns
     - 6 ns
   * - APB side seeing the core-in-reset flag in a wait cycle
     - Flag set by a flop behind the core reset synchronizer after 3 core edges (3 ns). Then up to 10 ns to the first ``apb_clk`` edge, 10 ns for a metastable first sample, 10 ns for the second stage and 10 ns to the wait cycle that tests it
     - 43 ns
   * - ``apb_clk`` domain, for ``apb_rst_n``
     - 3 edges of 10 ns
     - 30 ns

The longest need of ``core_rst_n`` is 43 ns and that of ``apb_rst_n`` is 30 ns. Both pins have a minimum length of 50 ns, which keeps 7 ns and 20 ns in hand. A shorter pulse still resets every domain for at least two cycles, but the APB side can then miss the flag, and a transfer that waits through a core reset would never end.

Release and ready
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - After the pin rises
     - Derivation
     - Time
   * - Every ``core_clk`` domain leaves reset
     - 5 edges of 1 ns
     - 5 ns
   * - Every receive domain leaves reset, with ``rx_rst_n`` rising with the pin
     - 5 edges of 2 ns
     - 10 ns
   * - Write side of each elastic buffer sees the core side ready
     - 6 ns, then 3 edges of 2 ns through ``bb_sync``
     - 12 ns
   * - Core side sees the link up
     - 10 ns, then 3 edges of 1 ns through ``bb_sync``
     - 13 ns
   * - APB side sees the core-in-reset flag clear
     - 6 ns, then 30 ns through ``bb_sync``
     - 36 ns
   * - ``apb_clk`` domain leaves reset after ``apb_rst_n``
     - 5 edges of 10 ns
     - 50 ns

The fifth edge of a reset synchronizer allows for a first edge that misses the recovery window, and the third edge through ``bb_sync`` for a metastable first sample. The hub is ready 20 core cycles after ``core_rst_n`` rises and 4 ``apb_clk`` cycles after the later of the two resets rises (see Interface, Resets). The 20 cycles cover the 13 ns of the core and receive domains. A transfer that starts in the first ``apb_clk`` cycle after the 4 cycles is sampled by the slave at least one edge after the slave has left reset, and after the flag has cleared.

Both sides of an elastic buffer restart with their pointers at 0. The write side writes nothing until it sees the core side ready, and the core side reads nothing until it sees the link up, so the buffer restarts empty whichever side leaves reset first.

Link reset
~~~~~~~~~~

A ``LINK_RESET`` bit is set and cleared by two APB writes. Their effects in the core domain are at least 30 ns apart, which is more than the 6 ns that a receive domain needs. A link reset takes the link down, so the port forgets its reference, sequence number and windows, and the first good packet after the link comes up becomes the new reference and makes no lookups. This covers a board that restarts its sequence at 0, whose rounds would otherwise be compared with the measurements of the old session.

A link reset keeps the frame and the branch bits, because they describe the logical qubits and not the link. When a board starts a new session, you clear its frame with ``CTRL.frame_clear``.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - ``func``
     - ``shift``
   * - Clock periods
     - ``func`` column of the clock table
     - ``shift`` column of the clock table
   * - ``scan_en``, ``test_mode`` in sign-off
     - 0 by case analysis
     - 1 by case analysis
   * - ``scan_en``, ``test_mode`` in the flow
     - Free
     - Free
   * - Port budgets (link, APB, log)
     - Checked
     - Not checked

The flow's constraints leave ``scan_en`` and ``test_mode`` free. An ASAP7 clock gate whose SE is held at 1 passes no edge in the timer, so holding them in the flow would leave the flops behind clock gates untimed and the shift paths without hold repair. The sign-off modes then hold them by case analysis. In the sign-off ``shift`` mode SE is held at 1, so the shift paths into clock-gated flops get no hold check there. A final ``shift`` timing run at SS and FF, with extracted parasitics and both pins free, covers them and fails on any hold violation or unclocked scan flop.

There are 20 chains (``SCAN_CHAINS``), numbered as in Interface, Die pins. Each chain stays inside one partition or the top and inside one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 2i
     - ``core_clk``
     - ``core_clk`` flops of port i, including its 4,080 network bits
   * - 2i + 1
     - ``rx_fclk_i``
     - Receive flops of port i
   * - 16 to 18
     - ``core_clk``
     - ``core_clk`` flops of the top
   * - 19
     - ``apb_clk``
     - ``apb_clk`` flops of the top

The layout stitches the chains after global placement, in snake order by rows. The top's ``core_clk`` flops are split by position into three parts of equal length, west to east, for chains 16 to 18. Each die scan pin has a buffer beside it that timing repair keeps. The four pins of port i's two chains stand on the die edge beside partition i, in the stack gap below its link pins, so that a chain's test wires cross only that gap and the side channel to the partition's pins. The pins of chains 16 to 18 stand beside ``core_clk`` at the south center, and those of chain 19 in the APB group beside ``apb_clk``.

The head of each receive chain takes the falling ``rx_fclk`` edge. In ``shift`` the tester's 4 ns then leave the path from ``scan_in[2i+1]`` to the partition 1 ns of the 5 ns half period, so the flow's constraints bound these pins to the half period as the sign-off mode does. Every other scan pin is bounded to the 6 ns that the tester leaves.

The falling-edge capture flops stand at the head of the receive chain, ahead of the rising-edge flops, so that each shift clock moves every bit by one place. No chain ends on the first stage of a synchronizer. The asynchronous stages of ``bb_reset_sync`` are not scan flops, because no ASAP7 scan flop has an asynchronous reset. ASAP7's scan flop has only an inverted output, so bits invert from flop to flop along a chain.

``bb_bank`` holds ``ce_in`` and ``we_in`` low while ``test_mode`` is 1, so shifting never writes a bank. Shifting scrambles every register and network bit, and the tables and networks are reloaded after a scan test (see Integration, After a scan test).

Floorplan
---------

Partition
~~~~~~~~~

A partition of 25,000 cells with scan flops is about 3,600 um2 of cells (estimate). At 62% utilization it needs 3,600 / 0.62 = 5,806 um2. As a 2:1 rectangle that is 53.9 x 107.8 um, rounded to 54 x 108 um with the long side vertical. That is 400 rows of 0.27 um and 1,000 sites of 0.054 um. These are first estimates and are recomputed from the first synthesis run's cell area.

Utilization is defined at the floorplan, as the flow sizes the outline from it. It is the area of the synthesized cells, with every flop counted as its scan twin, over the core. The outline is fixed at 62% by that measure, because the die's cost is set by its outline. Timing repair, the clock tree and hold buffers then add cells inside the same outline, so the routed density is higher and is reported beside it without a limit. The partition's outline of 65.232 x 131.760 um holds 5,091.5 um2 of such cells in an 8,174.1 um2 core, which is 62.3%.

Die
~~~

.. list-table:: Across the die, west to east (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - Region
     - Width
     - Running total
   * - Edge channel with the die's port buffers
     - 4 um
     - 4 um
   * - West partition stack (R0)
     - 54 um
     - 58 um
   * - Channel
     - 8 um
     - 66 um
   * - Bank column A (MY, pins east)
     - 20.33 um
     - 86.33 um
   * - West strip (``bb_xbar``)
     - 10 um
     - 96.33 um
   * - Bank column B (R0, pins west)
     - 20.33 um
     - 116.66 um
   * - Spine (clock trunk and north-south buses)
     - 10 um
     - 126.66 um
   * - Bank columns C and D with the east strip, mirrored
     - 50.66 um
     - 177.32 um
   * - Channel, east partition stack (MY) and edge channel
     - 66 um
     - 243.32 um

The center column (bank column A to bank column D) is 111.3 um wide. Down the die, the four partitions of a stack are 4 x 108 um with three gaps of 6 um and 4 um at each end, which makes 458 um. Each bank column holds two banks of 166.6 um with a gap of about 8 um between them, 341 um in all, centered on the die's mid-height. The north and south logic regions each get about 58 um above and below it. The die is about 243 x 458 um (estimate).

In each bank column the upper bank is mirrored about the x axis (MX in an R0 column, R180 in an MY column). The SRAM's pins are all on one long edge, with read data at 0 to 68 um, write data at 70 to 138 um, address at 141 to 158 um and clock and enables at 161 to 165 um. With the upper bank mirrored, both banks' address, enable and clock pins meet within about 30 um of mid-column, beside the allocator at mid-strip, and read data leaves each bank near its outer end. A request then travels up to about 170 um along the strip and a return up to about 340 um from a bank's read data to the farthest lane.

Every gap between partitions, between the stacks and the center column, and between bank columns is 10 um at most.

Partition pins
~~~~~~~~~~~~~~

The board link is on the outer long side, with the receive group in the north half and the transmit group in the south half. Each group has its lanes in bit order with its forwarded clock in the middle. The receive capture flops and the transmit launch flops sit within 10 um of their pins. Everything else is on the inner long side, with ``core_clk`` at mid-height and the lane pins centered on it.

Every pin is on M4 or M6, whose tracks run along x, so the mirror about the y axis keeps each pin on its track. Place every partition with its y origin on a multiple of 0.192 um (the common multiple of the M4 and M6 pitches, 0.048 and 0.064 um) to put both orientations on the top's track grid. The vertical layers cannot all line up under MY at once (no x origin satisfies the M3 and M5 track offsets together), which does no harm because the top does not route on M1 to M6 over a partition.

Pins and wires
~~~~~~~~~~~~~~

.. list-table:: Inner side signals
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - ``NUM_HASH`` = 2
     - 3
     - 4
   * - Lookup request (``lkq_valid``, ``lkq_addr``, ``lkq_credit``), 13 a lane
     - 26
     - 39
     - 52
   * - Lookup return (``lkr_valid``, ``lkr_data``, ``lkr_waited``), 41 a lane
     - 82
     - 123
     - 164
   * - Configuration bus (``cfg_``)
     - 78
     - 78
     - 78
   * - Branch bits (``br_out``, ``br_in``)
     - 36
     - 36
     - 36
   * - Log stream (``log_``)
     - 66
     - 66
     - 66
   * - Clock, resets and scan
     - 8
     - 8
     - 8
   * - Total
     - 296
     - 350
     - 404

The outer side carries 20 link pins. Along the 108 um inner side there are 2,250 M4 tracks (0.048 um pitch) and 1,687 M6 tracks (0.064 um pitch). The partition's own M6 straps take about 14% of the M6 tracks, which leaves about 1,450. Using every second track for pins gives about 1,850 pin sites, so even 404 pins use about a fifth of them.

The lane wires cross one bank column (about 40 um with the channel) on M6, because the banks block M1 to M4 and M5 runs north and south. Over the 108 um height of a partition there are 1,687 M6 tracks, or about 1,450 if the top's M6 straps over the banks are as dense as the partition's (estimate). The lanes take 108, 162 or 216 of them, 7% to 15%. If every inner signal crossed there, they would take 20% to 28%. Across a whole side, 4 partitions x 216 lane wires at ``NUM_HASH`` = 4 use 864 of the 5,328 M6 tracks over a 341 um bank column.

The configuration, log and branch wires of a side run between its partitions and the north logic region. If every partition's wires run separately that is about 720 wires a side, and about 500 if the four partitions of a side share the configuration bus's address and write data and the branch vector. Each strip adds 280 to 400 wires along its length for the queue heads (8 to 16 lanes of 12 bits), the 156 read data wires of its four banks, and the grants. A side has about 2,000 vertical tracks on M5 and M7 over bank column A, the strip, bank column B and half the spine, or about 1,600 after straps (estimate). The spine alone has only about 360, so the north-south buses also use the tracks over the bank columns.

Each side's allocator grows with the engine count, from 8 lanes onto 4 banks at ``NUM_HASH`` = 2 to 16 lanes at 4. Going from 2 to 4 engines adds 108 inner pins to each partition and 864 wires to the top.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - Partition
     - Rails on M1 and M2 on every row, straps on M5 every 5.4 um with one more pair at each edge of the core, so that no rail end is fed from one side only, and on M6 every 10.8 um. The M6 straps are the partition's power pins
   * - Top
     - M6 straps in its own logic regions, M5 straps over each bank to reach the SRAM's horizontal M4 supply pins, and M7 straps over the whole die, joined to the partitions' M6 pins. The feed points are bump sites on M7

The requirements allow a static drop of 3% per rail, with 4 mW counted in each SRAM. The partition's drop and the top's drop add along the path from a bump to a cell, so the limit is divided between the levels. Power, and the drop that follows from it, are those of the sustained traffic of the testbench's workload run: 6,300 to 7,150 ns of ``+test=workload +seed=1``, while all eight boards send back to back (the ``[power]`` window of both sign-off configurations).

.. list-table:: Static drop at 0.7 V
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - Drop
     - Estimate
   * - Partition, from its M6 pins to the cells
     - 0.5%
     - 3.5 mV
     - Under 0.1%
   * - Top, from the bumps to the partition pins and the SRAMs
     - 2.5%
     - 17.5 mV
     - See the bump pitch below

The top takes the larger share because its grid ends at M7 and carries the long lateral paths, while a partition's grid spans 54 x 108 um with straps every 5.4 um. In the partition, an M6 strap segment between M7 straps 10.8 um apart drops about 0.2 mV and an M1 and M2 rail between M5 straps about 0.06 mV at the power density below (estimate).

Bump pitch
~~~~~~~~~~

The bump pitch follows from the sheet resistance of the top straps and the current that each bump feeds. Each bump of a rail feeds one pitch square, so it carries I = J P\ :sup:`2`, where J is the current density and P the pitch of that rail's bumps. The current spreads radially through the strap mesh, of effective sheet resistance R, to a landing of radius a under the bump. The largest drop, halfway between bumps, is then about

   V_drop = (J R P\ :sup:`2` / 2 pi) (ln(P / (a sqrt(pi))) - 1/2)

.. list-table:: Inputs (estimates until the floorplan's drop analysis)
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Value
   * - Power density
     - 1.5 W/mm2 (assumed), which is about 167 mW on the die including the 32 mW of the SRAMs
   * - J at 0.7 V
     - 2.1 A/mm2
   * - M7 sheet resistance
     - 0.40 ohm/sq (the platform's 12.5 ohm/um at 0.032 um width)
   * - M7 straps of one rail
     - 0.544 um wide every 10.8 um
   * - Effective R
     - 0.40 x 10.8 / 0.544 = 7.9 ohm/sq. The partitions' M6 straps give 7.1 ohm/sq across them
   * - Landing radius a
     - 8 um, half of a 16 um bump pad

.. list-table:: Drop against bump pitch (estimate)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pitch
     - Current per bump
     - Drop
     - Share of 0.7 V
   * - 50 um
     - 5.4 mA
     - 5.2 mV
     - 0.7%
   * - 60 um
     - 7.7 mA
     - 9.2 mV
     - 1.3%
   * - 70 um
     - 10.5 mA
     - 14.6 mV
     - 2.1%
   * - 80 um
     - 13.7 mA
     - 21.4 mV
     - 3.1%

A pitch of 50 um for each rail's bumps uses under a third of the top's 2.5% and leaves the rest for the vias down to the SRAMs and for the error of the estimate. That is about 45 bumps a rail on the die. The figure stands until the drop analysis at the floorplan stage replaces it, with the power from the workload run's activity.

Sizing
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Basis
   * - Cells in a partition
     - 25,000
     - Estimate
   * - Cells in the top
     - 13,000
     - Estimate
   * - Cells on the die (8 x 25,000 + 13,000)
     - 213,000
     - Estimate
   * - Partition outline
     - 54 x 108 um
     - Derived from the estimate
   * - Die outline
     - 243 x 458 um
     - Derived from the estimate
   * - SLVT cells
     - At most 25% of each level
     - Target
   * - Routing layers
     - M1 to M6 in a partition, M1 to M7 at the top
     - Target
   * - Partition utilization
     - 62% of the core by the synthesized cells with scan flops, routed density reported without a limit
     - Target
   * - Top channels
     - At most 10 um wide
     - Target

The first synthesis runs at ``NUM_HASH`` = 2. ``NUM_HASH`` is then set to the value from 2 to 4 whose partition comes nearest 25,000 cells, and the outlines above are recomputed from that run's figures. ``NUM_HASH`` is a package constant in ``bb_pkg``, because the top instantiates ``bb_port`` without overrides, and the ``ID`` register reports it. More engines also shorten hashing from 4 to 2 cycles, and the pins, wires and allocators are sized for the chosen count as shown above.

Release 1.1
-----------

Release 1.1 adds the register ``CORRECTED`` (Interface, Registers) to every port. Nothing else that is seen at a pin or a register changes. It was built as an ECO on the routed partition of release 1.0, with the RTL, testbench and reference model changes as patches applied to a copy of the tree. The sources now hold those changes, and the layout of the ECO is kept by the commit that the README names for release 1.1.

The unit ``bb_corrected`` reads only registers that release 1.0 already has. A word is corrected when the decoder's registered result is valid, its registered syndrome is not 0 and it is not uncorrectable, which is the syndrome equal to one column of the code. The count is added one cycle after the word, with a held increment of 0 to 2, as the other counters of ``bb_regs`` are, so that ``counter_clear`` and reads meet it exactly as they meet ``HITS``. Its read select is registered from the registered request and address, like ``bb_regs``'s own selects, and its value is ORed into the read data in front of the ``cfg_rdata`` register. Every other read returns 0 at offset 0x054, so the OR changes no other read.

.. list-table:: Registers of the release 1.0 partition that the unit reads
   :header-rows: 1
   :widths: 40 60

   * - Unit input
     - Register
   * - ``result_valid``, ``result_syndrome``, ``result_uncorrectable`` of each lane
     - ``u_lookup.g_decode[e].u_secded``: ``out_valid``, ``syndrome``, ``uncorrectable``
   * - ``request``, ``request_write``, ``request_addr``
     - ``u_regs``: ``request``, ``request_write``, ``request_addr``
   * - ``counter_clear``
     - ``u_regs.counter_clear``
   * - ``rst_n``
     - ``u_core_reset.hold_n[1]``, the core reset after its synchronizer
   * - ``read_data_in``, ``read_data_out``
     - The D net and D pin of ``u_regs.cfg_rdata``

The ECO's layout stage adds the unit's cells as synthesis gives them for the unit alone, under ``u_regs/u_corrected``. Each cell starts at the mean place of the registers and cells that it joins, and only the new cells are legalised. An input takes the nearest net of the register's buffer tree that carries its value, or an added inverter on the nearest complement, since ASAP7's scan flop has only an inverted output. The 35 flops take the nearest ungated ``core_clk`` leaves, at most six on a leaf, and join chain 0 as scan flops ahead of the nearest rising-edge flop of that chain. The unit is synthesized for 750 ps, because in a routed layout only resizing can repair it.

Release 1.2
-----------

Release 1.2 is a full-layer revision that takes power and area out of the die, above all out of the partition, whose eight copies multiply both. Function, pins, registers and cycle timing stay those of release 1.1, and the testbench of 1.1 is locked. Each figure of 1.1 below comes from the clean build of release 1.1 (run record Power and area of release 1.1); its power figures are over the whole workload run.

.. list-table:: Targets of release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 1.1
   * - Partition power, sustained traffic of the workload run at TT
     - 7.28 mW (85% of 1.1)
     - 8.57 mW
   * - Top's own power: the die less eight partitions and eight banks at 4 mW
     - 27.7 mW (90% of 1.1)
     - 30.8 mW
   * - Die power, sustained traffic of the workload run at TT
     - 118 mW
     - 131.3 mW
   * - Partition cell area with scan flops
     - 95% of 1.1's, counted the same way on the sources of 1.1 (5,109.3 um2)
     - 5,109.3 um2
   * - Die pin to every partition ``core_clk`` pin at SS
     - 240 ps
     - 236.0 to 245.8 ps, with SLVT taps on the north branch

The power, area and trunk targets stand as goals in the sign-off configurations and as own checks. The specification's other limits are unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the partition's 8.57 mW, the flops take 5.41 mW and the clock tree 2.87 mW, while the logic takes 0.24 mW and leakage 0.05 mW. Apart from the 4,080 hash network bits, which are already gated, every flop is clocked every cycle, at about 1.17 uW for its clock pin and 0.6 uW for its share of the tree. In the workload most of them hold their value: a round takes 16 cycles, and most registers load once a round or less. At the top, the banks' views charge 1.345 pJ on every edge of each bank's ``clk`` pin whether the bank is enabled or not, which is 22.6 mW of the top's 30.8 mW. The top's 3,668 flops take 4.3 mW and its tree 3.4 mW.

Clock gating
~~~~~~~~~~~~

A register group that holds its value in most cycles gets a clock gate (``bb_clock_gate``, the library's integrated clock gate), and its flops load their next value on every edge of the gated clock. The gate replaces the group's hold muxes. Each gate's enable is its group's load condition, ORed with reset where the group has a synchronous reset, so that the group still clears. ``scan_en`` drives each gate's test enable, so that in ``shift`` every gate passes the clock and the chains cover every flop. No register loads in a different cycle from release 1.1 where its value is read, and no cycle of latency is added.

.. list-table:: Gated groups of the partition, totals over the copies (enable rate in the workload run, port 0)
   :header-rows: 1
   :widths: 16 34 10 10 30

   * - Unit
     - Group
     - Bits
     - Gates
     - Enabled in
   * - ``bb_event``
     - Packet words, CRC, windows with their reference bits, expected sequence
     - 432
     - 17
     - 0.6% of cycles (the CRC 21%)
   * - ``bb_elastic``
     - Core-side beat
     - 18
     - 1
     - 21%
   * - ``bb_hash`` (both engines)
     - Tap words and window of each engine
     - 1,068
     - 36
     - 4.4%
   * - ``bb_lookup``
     - Track entries, returned words and their flags, results, round sequence and stamps, last sequence
     - 752
     - 25
     - 0.1% to 2.3%
   * - ``bb_secded`` (both lanes)
     - Corrected word, syndrome, class and hit
     - 82
     - 2
     - 2.3%
   * - ``bb_frame``
     - Frame words and parity
     - 208
     - 9
     - 1.1%
   * - ``bb_log``
     - Stage and queue entries, output record
     - 976
     - 17
     - 0.3% and less
   * - ``bb_tx``
     - Packet fields
     - 58
     - 1
     - 6.7%
   * - ``bb_regs``, ``bb_corrected``
     - Request, counters, read data
     - 489
     - 15
     - 2.2% on average

These 123 gates and the 136 of the hash networks clock 8,163 of the partition's 8,664 flops. The rest load in most cycles (pointers, state and the lookup pins), or gain nothing from a gate (the receive side's entries, which must stay one array for the crossing checks, and single-bit enables). The estimate from the 1.1 power table is 4.7 mW less in the flops and 2.3 mW less in the tree, and 330 um2 less cell area, because 2,341 hold muxes go.

The top gates the clock of each of its eight banks on the bank's ``ce_in``, which is high in 4.9% of the cycles of the workload run. The top's flops keep the free-running clock. Gating the top's register groups as the partition's are (129 gates over 3,113 of its 3,668 flops) was tried, and the trees behind the gates could not be brought within the die's clock skew budget of 90 ps (Core clock budget). The top's gated flops are spread over the strips and the north region, so a gate's own tree added 70 to 160 ps behind it, and the gated flops reached 420 to 551 ps against the partitions' 376 to 409 ps at SS. The run record Release 1.2 layout gives the attempts. The top's own power target is met by the bank gates alone.

A bank's read data holds while ``ce_in`` is low, so a bank whose clock stops gives the same read data in every cycle. The bank's gate stands beside the bank's clock pin, in place of the buffer that clocked the bank before. The gate's enable is the bank's ``ce_in``, which had 70.5 ps of setup slack at SS in release 1.1. The gate's enable check comes about one cell delay earlier than the bank's, so about 20 to 30 ps of that slack remain (estimate). The estimate for the top is 20.6 mW less in the banks.

These rates are over the whole workload run, and lookups fill only a tenth to a fifth of it. The targets are judged on its sustained traffic (Power), where a bank is enabled in half the cycles, each engine in a quarter and the core-side beat in half, so the saving is smaller: about 10.8 mW in the banks and 4.3 mW in the partition's newly gated flops (estimate).

Clock gates are placed beside their flops: the placer draws each gate to its flops, which are its only loads. In the partition the tree builder builds the tree through the gates, as it does for the hash networks. At the top, the bank gates hang on two gate roots of their own beside the local roots, and after the tree is built each gate gets the pad buffers ahead of its clock pin that bring its bank to the top's registers. After the tree is built, every clock gate becomes LVT at the same footprint, as the hash networks' gates are, and the trees' repeaters SLVT.

Vt recovery
~~~~~~~~~~~

Once the layout is routed, the ECO stage takes logic cells back to RVT where their paths keep slack. A cell is swapped when the worst setup path through it has at least 300, 150, 90, 60 and then 40 ps of slack, in five rounds. After each round, every swap on a path left with less than 20 ps is taken back, and a round that adds a slew or capacitance miss is taken back whole and ends the recovery. The flavors swap at the same footprint, so no wire moves. The clock trees, the clock gates, the registers, and every cell on a port's net (the receive and transmit lanes, ``tx_fclk`` and the port buffers) keep their flavors. On the routed partition of release 1.0 this took 1,837 of its 2,200 LVT logic cells to RVT with the worst setup slack unchanged at +4.9 ps (flow timing at SS).

Outline and die
~~~~~~~~~~~~~~~

The partition's outline is derived again from the gated netlist at 62% utilization, counted as before (every flop as its scan twin). Synthesis of the gated partition gives 4,779.1 um2 of cells with scan flops, 93.5% of the 5,109.3 um2 that the sources of release 1.1 give. The 2:1 outline nearest 62% on the 0.432 um and 2.16 um steps is 63.504 x 127.440 um, with a core of 7,685.2 um2 (62.2%). The die follows with the channels of release 1.0 (Floorplan, Die): 261.522 x 535.950 um, against 264.978 x 553.230 um.

Clock trunk
~~~~~~~~~~~

The trunk runs up the die's centre line on M7. The top's M7 straps (a pair every 2.7 um) took the tracks there, so the router moved 41.2 um of the north branch's 146.4 um onto M5, and only SLVT taps kept the north partition pins within 250 ps. The M7 straps and their vias are now left out for 3.5 um on each side of the centre line, which takes in the trunk and the branch repeaters 3 um west of it. The two banks' columns beside the spine keep their own M5 straps and the partitions their M7 straps, so the drop rises only in the spine. The taps stay LVT. On the release 1.0 die with this gap, routed without the SLVT taps, the eight partition pins are reached in 242.3 to 246.1 ps at SS with the derates (262.2 to 263.0 ps before at the north pins), which is about 232 to 235 ps without them, against the 240 ps target.
