Integration
===========

The hub is delivered as the die's top level, ``bb_hub``, with its eight ``bb_port`` partitions already placed inside it. You connect it to the boards' links, to the host's APB3 master and log stream, and to the clock, reset and test pins. Pins and their protocols are given in Interface, and the budgets behind the numbers here in Specification.

Instantiating the hub
---------------------

``bb_hub`` has no parameters. The engine count ``NUM_HASH`` is a constant of the package ``bb_pkg``, and the ``ID`` register returns it. The RTL files are listed in ``rtl/bb_hub.f``, and those of the partition alone in ``rtl/bb_port.f``.

To simulate the RTL you also need three models from the ASAP7 platform (``$FLOW_HOME/platforms/asap7``): the SRAM model ``verilog/fakeram7_2048x39.v`` and the cell models of ``ICGx1_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R`` in ``verilog/stdcell``. These two cells are instantiated by the clock gate and clock divider wrappers.

.. list-table:: Pin placement on the die
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Side
   * - Links of boards 0 to 3
     - West, board 0 northmost. Each link has its receive group in the north half of its partition's edge and its transmit group in the south half, each with its forwarded clock in the middle of its lanes
   * - Links of boards 4 to 7
     - East, board 4 northmost, in the same arrangement mirrored
   * - APB3 and log stream
     - North center
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, scan chains
     - South center
   * - ``VDD``, ``VSS``
     - Bump sites on M7 over the whole die, about 50 um apart for each rail (estimate, see Specification, Bump pitch)

Delivered views
---------------

The Makefile builds every view from a clean checkout (see the README for its targets). Each timing view is written in a session with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - View
     - Level
     - Corners or modes
     - Note
   * - GDS
     - ``bb_hub``
     -
     - Merged with the partitions' and the SRAMs' layouts
   * - LEF abstract
     - ``bb_hub``, ``bb_port``
     -
     - ``bb_port`` has its pins on M4 and M6 and its power pins on M6
   * - Liberty timing model
     - ``bb_hub``, ``bb_port``
     - SS, FF, TT
     - The SRAM has a typical view only, derated by 10%. Arcs through the banks are estimates
   * - Netlist (Verilog)
     - ``bb_hub``, ``bb_port``
     -
     - Scan chains stitched. ``bb_hub`` instantiates ``bb_port`` eight times
   * - SPEF
     - ``bb_hub``, ``bb_port``
     -
     - ASAP7 has one RC set, so one extraction serves every corner
   * - SDC
     - ``bb_hub``, ``bb_port``
     - ``func``, ``shift``
     - The sign-off constraints of each mode
   * - Per-lane skew table
     - All sixteen links
     - SS, FF
     - Offset of every ``rx_`` and ``tx_`` lane against its forwarded clock at the pin

Hand-off folder
---------------

Once ``make signoff`` has built the layouts, ``make handoff`` writes the views of both levels into the ``handoff`` folder of the build. It first writes the top's abstract and its three timing views from the final database, each corner in a session of its own with the partition's view of the same corner, and then copies every other view from the final layouts. Nothing in the folder is committed. The target fails if any file is missing or empty or if any of the checks below fails.

``MANIFEST`` in the folder lists every file with its sha256 checksum and size, the commit that made it (with a note if the tree had uncommitted changes), the build folder and the sign-off runs. ``CHECKS`` holds the output of the checks.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - Taken from
     - Check
   * - ``gds/bb_hub.gds``
     - The top's final GDS, merged with the partition's and the banks'
     - Its only top cell is ``bb_hub``, which places ``bb_port`` eight times. ``bb_port`` holds as many cells as the partition's final DEF has components, and none of them is empty, so no abstract stands in for the partition. The GDS has the checksum that the top's sign-off report lists, or, where that run wrote no report, is no newer than its start. The partition's GDS must match its own sign-off report in the same way
   * - ``lef/bb_hub.lef``
     - The top's final database
     - Holds ``MACRO bb_hub``
   * - ``lef/bb_port.lef``
     - ``make views-bb_port``
     - Holds ``MACRO bb_port`` and is newer than the partition's final database
   * - ``lib/bb_hub_ss.lib``, ``_tt``, ``_ff``
     - The top's final database and SPEF, with the flow constraints less their driving cells and the forwarded clocks, so that ``core_clk`` reaches each ``tx_fclk`` and lane pin as an arc, as in the partition's views
     - Each names its own library (``bb_hub_ss`` and so on). The model writer leaves out exceptions named by ``-through`` or ``-to``, so an arc that such an exception relaxes (the partitions' receive resets) can be too tight
   * - ``lib/bb_port_ss.lib``, ``_tt``, ``_ff``
     - ``make views-bb_port``
     - Each names its own library and is newer than the partition's final database
   * - ``netlist/bb_hub.v``, ``netlist/bb_port.v``
     - The final netlist of each level
     - Each holds its level's module
   * - ``spef/bb_hub.spef``, ``spef/bb_port.spef``
     - The final extraction of each level
     - Each names its design. The kit's extraction rules hold one RC set, so each file serves SS, TT and FF
   * - ``constraints/``
     - ``bb_hub_func.sdc``, ``bb_hub_shift.sdc``, ``bb_port_func.sdc`` and ``bb_port_shift.sdc`` as signed off, and the flow constraints that they source
     - Copied unchanged. The mode files must have the checksums that their level's sign-off report lists. A sign-off run that wrote no report, such as a run stopped before its end, leaves its level's constraints unchecked. The clock helper that the constraints source from the sign-off command's installation is listed in ``MANIFEST`` with its checksum, not copied

Read the constraints from the ``handoff`` folder, because the mode files source ``constraints/bb_hub.sdc`` and ``constraints/bb_port.sdc`` by a relative path.

Board link lane skew
--------------------

``make check-lanes`` times the sixteen links on the flat die at SS and at FF, one corner a session, with both levels' final netlists and extracted wires. It fails on any lane outside its budget (Specification, Board link timing) and on any lane or edge whose figure it cannot measure. ``make lane-table`` then writes the table below from its logs, and fails on the same faults. Ports 0 to 3 are placed in R0 and ports 4 to 7 in MY, so the table covers both orientations of the one partition netlist.

.. include:: ../runs/lane_table.rst

Constraints
-----------

Each mode has its own SDC. Clock names, periods, uncertainties and the port budgets are listed in Specification, Clocks, and the crossing rules in Specification, Clock-domain crossings.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``func``
     - ``shift``
   * - Clocks
     - ``core_clk``, each ``rx_fclk_i`` and ``apb_clk``, asynchronous to each other, and ``tx_fclk_i`` generated on its output pin from the divider in partition i
     - The same clocks at the shift periods
   * - ``scan_en``, ``test_mode``
     - Held at 0 by case analysis
     - Held at 1 by case analysis
   * - Board links
     - Receive ports checked against ``rx_fclk_i`` on both edges, transmit ports against ``tx_fclk_i`` at the pin on the same edge
     - Not checked
   * - APB3 and log stream
     - Input and output delays against ``apb_clk`` and ``core_clk``
     - Not checked
   * - Crossings
     - Bounded by a maximum delay without clock latency, no hold check
     - As in ``func``

The constraints used inside the flow differ from these in one point only. They leave ``scan_en`` and ``test_mode`` free, so that the layout repairs hold on shift paths and times the flops behind clock gates. Use the delivered SDCs, which hold both pins, for any timing of the hub at chip level.

The log stream is system-synchronous to ``core_clk``. The host's log receiver must run on the same clock and meet the log stream's port budget.

Reset and bring-up
------------------

#. Start ``core_clk``, ``apb_clk`` and every board's ``rx_fclk``. Hold ``scan_en`` and ``test_mode`` at 0.
#. Assert ``core_rst_n`` and ``apb_rst_n`` for at least 50 ns with the clocks running. Either may be asserted at any time without regard to any clock.
#. Release both. Start the first APB transfer no earlier than 20 core cycles after ``core_rst_n`` rises and 4 ``apb_clk`` cycles after the later of the two rises.
#. Read ``ID`` and check that it is 0xBB5D0000 + ``NUM_HASH``.
#. Load the tables, then each port's networks, as described below.
#. Write 1 to ``CTRL.counter_clear`` and then 1 to ``CTRL.decode_en`` of every port. A write to the broadcast block (0x9000 plus the register's offset) reaches all eight ports at once.
#. Let the boards send. A link takes beats from its next beat with frame bits ``11``, and its first good packet becomes the reference without lookups. ``STATUS`` then shows the link up and the reference held.

An APB transfer made while the core is in reset ends with ``apb_pslverr`` (see Interface, Requests that meet). If the host sees ``apb_pslverr`` during bring-up, it waits and repeats the transfer.

Loading the tables
~~~~~~~~~~~~~~~~~~

Every table write goes to all eight banks, with the check bits encoded by the hub.

#. Check that ``TABLE_ERRMASK_LO`` and ``TABLE_ERRMASK_HI`` are 0. They are 0 after reset, and any other value is XORed into every written word.
#. Write 0 to ``TABLE_ADDR``.
#. Write the 2,048 words to ``TABLE_WDATA`` in address order, each as {tag, correction} in bits [31:0]. Words 0 to 1023 are the X table and words 1024 to 2047 the Z table. ``TABLE_ADDR`` steps by one after each write.
#. To check a word, write its address to ``TABLE_ADDR`` and a bank number to ``TABLE_READ``, then read ``TABLE_RDATA_LO`` and ``TABLE_RDATA_HI``. The word read holds its check bits inverted.

Each APB transfer takes at least 4 ``apb_clk`` cycles, so a full load takes at least 81.9 us.

Tables can be written while the ports decode. A lookup granted before a write reads the old word and one granted after it the new word, so the lookups of one round can see a mix of old and new words while a table is being rewritten.

Loading the networks
~~~~~~~~~~~~~~~~~~~~

A port accepts network writes only while its ``decode_en`` is 0. A write with decoding enabled ends with ``apb_pslverr`` and changes nothing.

#. Make sure ``CTRL.decode_en`` of the port is 0. It is 0 after reset.
#. Write the 136 words ``NET`` n, b of the port (n = 0 to 7, b = 0 to 16), with tap k in bits [5k+4:5k]. A tap of 24 to 31 selects nothing.
#. Set ``CTRL.decode_en`` to 1.

If every board uses the same networks, write the 136 words once through the broadcast block. Otherwise the eight ports take 1,088 writes, at least 43.5 us.

Board restart
-------------

When a board restarts its session, reset its link so that the port forgets the old session's reference and sequence number.

#. Set bit i of ``LINK_RESET``.
#. If the board starts a new logical session, write 1 to ``CTRL.frame_clear`` of port i. A link reset alone keeps the frame, the branch bits, the counters and the networks.
#. Clear bit i of ``LINK_RESET``.

A board whose forwarded clock is not running during the core reset leaves its port's receive domain without a reset. Set that port's ``LINK_RESET`` bit as soon as the hub is ready, keep it set until the board's clock runs, then clear it and write ``CTRL.counter_clear`` of the port. Until then the port's ``STATUS`` and counters are not valid.

After a scan test
-----------------

Shifting changes every flop, including the network taps, the control registers and the link reset bits. ``bb_bank`` holds the banks' enables low while ``test_mode`` is 1, so no bank is written during the test.

#. Set ``scan_en`` to 0 and bring the clocks back to their functional rates.
#. Assert ``core_rst_n`` and ``apb_rst_n`` for at least 50 ns.
#. Set ``test_mode`` to 0 while both resets are still asserted. The allocator is then in reset when the banks' enables are released, and no word left by the test can be written.
#. Release the resets and follow the bring-up sequence from step 3, including both loads. Reload the tables too, so that the hub starts from a known table image whatever the test left behind.

Error injection
---------------

``TABLE_ERRMASK_LO`` and ``TABLE_ERRMASK_HI`` let you store words with chosen bit errors for a system test of the error paths. A mask with one bit set gives words that are corrected, one with two bits set gives uncorrectable words that are logged. Write the mask, write the words, and set the mask back to 0 before any further table write.
