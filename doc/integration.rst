Integration
===========

The hub is delivered as the die's top level, ``bb_hub``, with its eight ``bb_port`` partitions placed inside it, four down the west edge in R0 and four down the east edge in MY. You connect it to the boards' links, to the host's APB3 master and log stream, to the supply bumps, and to the clock, reset and test pins. Pin functions and registers are given in Interface, and the budgets behind the numbers here in Specification.

The layouts described here are those of the clean build of ``make signoff`` at commit 8394883 (run record Release 1.0). The partition's DEF, netlist and SPEF equal byte for byte those of commit ea4b61c. The top is the routed layout of commit d67aa99, which placed the die scan pins beside their partitions, with its two north trunk taps made SLVT by the ECO stage of 3d499f2. The ECO stage found no timing miss at either level. Where a figure was measured on an earlier layout, it says so.

Die outline and pins
--------------------

The die is 264.978 x 553.230 um with its origin at the south-west corner. Every signal pin is a single rectangle on the die edge, on M4 along the west and east edges and on M5 along the north and south edges. Each board link pin stands level with the partition pin that it feeds, and every link has the same order on both sides of the die.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 30 25 45

   * - Pins
     - Edge
     - Arrangement
   * - Links of boards 0 to 3
     - West, board 0 northmost
     - Receive group level with the north half of its partition, transmit group level with the south half. North to south each group has data lanes 8i to 8i+3, the forwarded clock, lanes 8i+4 to 8i+7 and the frame lane, 1.152 um apart
   * - Links of boards 4 to 7
     - East, board 4 northmost
     - As on the west edge
   * - ``scan_in`` and ``scan_out`` of chains 2i and 2i+1
     - The edge of partition i
     - In the gap below the partition (for ports 3 and 7 the channel at the south end of the stack), ``scan_in[2i]``, ``scan_out[2i]``, ``scan_in[2i+1]``, ``scan_out[2i+1]`` from north to south, 0.384 um apart
   * - APB3, ``apb_clk``, ``apb_rst_n`` and chain 19
     - North, west of the centre
     - ``apb_clk`` in the middle of the group
   * - Log stream
     - North, east of the centre
     - ``log_data`` in the order of the bit names as text (0, 10 to 19, 1, 20 to 29 and so on), not in bit order
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, chains 16 to 18
     - South centre
     - ``core_clk`` at x = 132.300 um

The map below is written from the top's final DEF by ``scripts/pin_map.py``::

   python3 scripts/pin_map.py --def BUILD/bb_hub/flow/results/asap7/bb_hub/base/6_final.def \
     --out runs/pin_map.rst --layout "of the clean build"

The script fails, and writes nothing, on a pin that is unplaced, that touches no edge or two edges, that reaches outside the die or that has more than one shape. Its header gives the DEF's sha256 checksum, so you can tell which layout the map describes. A bus range such as ``rx_d[0:3]`` is written in the order of the table, so ``rx_d[0]`` is its first pin.

.. include:: ../runs/pin_map.rst

Supply
------

The die is fed through 91 bump sites on M7, 46 for VDD and 45 for VSS. They stand on a 40 um square grid centred on the die, in 7 columns at x = 10.761 + 40 i um (i = 0 to 6) and 13 rows at y = 27.975 + 40 j um (j = 0 to 12). A site carries VDD where i + j is even and VSS where it is odd, so each rail's bumps are 56.6 um apart on the diagonal. Each bump is a 16 um landing that feeds every M7 strap of its rail beneath it. The floorplan's drop analysis chose the pitch (run record bb_hub floorplan and placement, Power grid and bumps), and the top's sign-off feeds the grid at the same points.

The DEF's ``VDD`` and ``VSS`` pins are only the ends of the M1 and M2 rails and of the M6 straps on the west and east edges (last table of the pin map). They are not feed points. Fed there, the routed top read a drop of 33.5% (run record Closing the first pass, Supply drop).

The requirements allow a static drop of 3% of 0.7 V on each rail from the bump to the cell. Specification, Power splits it between the levels, and the two shares add along the path.

.. list-table:: Static drop against its share
   :header-rows: 1
   :widths: 30 10 12 10 10 28

   * - Level
     - Share
     - Limit
     - VDD
     - VSS
     - Run
   * - Partition, from its M6 pins to the cells
     - 0.5%
     - 3.5 mV
     - 0.34%
     - 0.35%
     - Whole sign-off of ``bb_port`` on the layouts of 9e29ebf
   * - Top, from the bumps to the partition pins and the SRAMs
     - 2.5%
     - 17.5 mV
     - 1.27%
     - 1.16%
     - Whole sign-off of ``bb_hub`` on the layouts of 9e29ebf
   * - Bump to cell
     - 3%
     - 21 mV
     - 1.61%
     - 1.51%
     - Sum of the two rows

Both runs take the activity of the sustained traffic of the testbench's workload run, 6,300 to 7,150 ns of ``+test=workload +seed=1``, while all eight boards send back to back. The top's run counts each partition at the power of the partition's own sign-off run (4.28 mW) and each bank at 4 mW, the requirements' figure, beside the power that the bank's view gives. It gives 89.74 mW for the die at TT (run record Power and drop on the sustained traffic).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Clock
     - Die pin
     - ``func``
     - ``shift``
     - Drives
   * - ``core_clk``
     - South centre, M5, x = 132.300 um
     - 1.0 ns
     - 10 ns
     - Every partition's ``core_clk`` pin over matched trunk routes, the top's registers and the eight banks
   * - ``apb_clk``
     - North, M5, x = 113.868 um
     - 10 ns
     - 10 ns
     - The top's APB slave
   * - ``rx_fclk[i]``
     - Middle of board i's receive group, M4
     - 2.0 ns
     - 10 ns
     - Partition i's receive logic, with no buffer at the top
   * - ``tx_fclk[i]`` (output)
     - Middle of board i's transmit group, M4
     - 2.0 ns
     - 20 ns
     - Board i. It is ``core_clk`` divided by 2 in partition i

``core_clk``, ``apb_clk`` and every ``rx_fclk`` are asynchronous to each other. Setup uncertainty is 30 ps on every clock except ``apb_clk``, which has 300 ps, and hold uncertainty is 8 ps. Timing uses 5% derates on cells and nets.

.. list-table:: Clock budgets at the die pins
   :header-rows: 1
   :widths: 40 18 21 21

   * - Path
     - Budget
     - SS
     - FF
   * - ``core_clk`` pin to the latest flop or bank clock pin
     - 600 ps
     - 430.9 ps
     - 290.5 ps
   * - Skew over every flop and bank clock pin
     - 90 ps (target 100 ps)
     - 75.9 ps
     - 54.1 ps
   * - ``core_clk`` pin to each partition's ``core_clk`` pin
     - 250 ps
     - 236.0 to 245.8 ps
     - 165.2 to 175.5 ps
   * - Spread of the eight partition pins
     - 30 ps
     - 9.8 ps
     - 10.3 ps
   * - Partition pin to flop, and its skew
     - 200 ps, 50 ps
     - 168.1 to 168.9 ps, 39.8 to 40.0 ps
     - 110.6 to 111.0 ps, 28.4 to 28.7 ps
   * - ``core_clk`` pin to each ``tx_fclk`` pin, with the 5% derate
     - 700 ps
     - 558.1 to 568.9 ps
     - 360.3 to 371.5 ps
   * - ``rx_fclk[i]`` pin to its latest receive flop
     - 250 ps
     - 90.2 to 90.5 ps
     - 53.6 to 53.8 ps

The figures come from ``make checks`` (check-clocks) in the clean build of ``make signoff`` at commit 3d499f2, with both levels' netlists and extracted wires and, but for the ``tx_fclk`` row, no derates. The north branch of the trunk runs partly on M5 at the die centre, so the top's ECO stage makes the two north taps SLVT. The north partitions' pins then arrive 7 to 10 ps after the south ones at SS.

Board links
-----------

Both directions are double data rate on the forwarded clock (Interface, Board link). The windows hold at the die pins in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Direction
     - Window at the die pin
     - Lane offset allowed
     - Worst margin, SS and FF
   * - Receive
     - The board holds each bit valid from 200 ps before to 200 ps after each ``rx_fclk`` edge
     - d from -80 to +120 ps, aimed at -20 ps
     - 38.1 ps and 51.4 ps
   * - Transmit
     - Every lane switches within 50 ps of each ``tx_fclk`` edge
     - -50 to +50 ps, aimed at -10 ps
     - 35.7 ps and 42.2 ps

For a receive lane, d is its delay from the pin to its capture flop less the clock's insertion to that flop, and its margin is the smaller of d + 80 ps and 120 ps - d. A transmit lane's offset is the time it switches less the time of the ``tx_fclk`` edge, both at the pin, and its margin is 50 ps less the larger size of its offset. The transmit link is edge aligned, so the board must place its own sampling point. The margins are those of the lane table below.

Board link lane skew
--------------------

``make check-lanes`` times the sixteen links on the flat die at SS and at FF, one corner a session, with both levels' final netlists and extracted wires. It fails on any lane outside its budget (Specification, Board link timing) and on any lane or edge whose figure it cannot measure. ``make lane-table`` then writes the table below from its logs, and fails on the same faults. Ports 0 to 3 are placed in R0 and ports 4 to 7 in MY, so the table covers both orientations of the one partition netlist.

.. include:: ../runs/lane_table.rst

Test
----

``scan_en`` and ``test_mode`` are 0 in functional use. There are 20 chains, each inside one partition or the top and inside one clock domain, and every die scan pin has a buffer beside it that timing repair keeps.

.. list-table:: Chains
   :header-rows: 1
   :widths: 12 14 16 12 16 14 16

   * - Chain
     - Clock
     - Head
     - Flops
     - Shift cycles to ``scan_out``
     - At ``scan_out``
     - Pins
   * - 2i (i = 0 to 7)
     - ``core_clk``
     - Rising edge
     - 8,457 (8,422 in release 1.0)
     - 8,457 (8,422)
     - Inverted (as shifted in, in 1.0)
     - Beside partition i
   * - 2i + 1
     - ``rx_fclk[i]``
     - 9 falling-edge flops, then 192 rising-edge flops
     - 201
     - 200
     - Inverted
     - Beside partition i
   * - 16, 17
     - ``core_clk``
     - Rising edge
     - 1,191
     - 1,191
     - Inverted
     - South centre
   * - 18
     - ``core_clk``
     - Rising edge
     - 1,189
     - 1,189
     - Inverted
     - South centre
   * - 19
     - ``apb_clk``
     - Rising edge
     - 93
     - 93
     - Inverted
     - North, APB group

The flop counts are those of the chain stitching after global placement, for the partition on its layout of ea4b61c and for the top on its layout of d67aa99. The shift cycles and the polarity come from the die scan shift check (``make checks``, check-scan-shift-hub) in the clean build. It shifted random bits through all 20 chains of the routed die netlist, found every chain's pattern after the cycles above, and found no bank word changed. ASAP7's scan flop has only an inverted output, so a chain's polarity depends on its length and on the inverters that the layout put in it.

Release 1.1 adds the 35 flops of the corrected word count to chain 2i, ahead of one rising-edge flop of it, so that the chain is 35 flops longer and its polarity changes. The figures of release 1.1 come from the die scan shift check on the 1.1 die (``make eco-checks``, check-scan-shift-hub). The longest chain takes 8,457 shift cycles, 84.6 us at 100 MHz.

.. list-table:: ``shift`` setup
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Setting
   * - ``scan_en``, ``test_mode``
     - Both 1
   * - ``core_clk``, ``apb_clk``, every ``rx_fclk``
     - 10 ns. ``tx_fclk`` follows at 20 ns
   * - ``scan_in``, ``log_ready``, APB inputs
     - The tester drives them at most 4 ns after the edge of the chain's or pin's clock and changes them no earlier than that edge
   * - ``scan_out``, ``tx_d``, ``tx_frame``, ``log_*``, APB outputs
     - The tester samples them with 4 ns of setup before the next edge and no hold
   * - ``rx_d``, ``rx_frame``
     - On the test clock of their link's ``rx_fclk`` pin, held at least 200 ps after each edge, as a board holds them
   * - Reference of the budgets
     - The mean arrival of the clock at the registers behind the pins

The head of each receive chain takes the falling ``rx_fclk`` edge, so the path from ``scan_in[2i+1]`` has 1 ns left of the 5 ns half period after the tester's 4 ns. In the slack run of the sign-off command on the top of d67aa99 the worst receive chain head had +771.3 ps of setup at SS, every ``shift`` path +227.8 ps of setup at SS and +15.3 ps of hold at FF (run record Closing for hand-off, Die scan pins).

Sign-off has no capture mode. A capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is timed only by the flow's constraints, which leave both pins free. ``bb_bank`` holds the banks' enables low while ``test_mode`` is 1, so shifting never writes a bank. After a test you must reset the hub and reload it (see After a scan test).

Reset and bring-up
------------------

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 16 14 30 40

   * - Pin
     - Minimum low
     - Clocks running while low
     - Ready after release
   * - ``core_rst_n``
     - 50 ns
     - ``core_clk``, ``apb_clk`` and every ``rx_fclk``
     - 20 ``core_clk`` cycles after it rises, and 4 ``apb_clk`` cycles after the later of the two resets rises
   * - ``apb_rst_n``
     - 50 ns
     - ``apb_clk`` and ``core_clk``
     - 4 ``apb_clk`` cycles after the later of the two resets rises

Either pin may be asserted at any time without regard to any clock, and the two may be released in either order. The longest needs behind the 50 ns are 43 ns for ``core_rst_n`` and 30 ns for ``apb_rst_n`` (Specification, Resets). While ``core_rst_n`` is low, ``log_valid``, ``tx_d``, ``tx_frame`` and ``tx_fclk`` are 0, and ``tx_fclk`` first rises on the fifth rising ``core_clk`` edge after ``core_rst_n`` rises (the sixth where the pin rises within a setup time of an edge).

#. Start ``core_clk``, ``apb_clk`` and every board's ``rx_fclk``. Hold ``scan_en`` and ``test_mode`` at 0.
#. Assert ``core_rst_n`` and ``apb_rst_n`` for at least 50 ns with the clocks running.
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

APB and log stream
------------------

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 26 18 28 28

   * - Pins
     - Clock
     - Into the hub
     - Out of the hub
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``, 10 ns
     - Valid at most 4.5 ns after the edge, changing no earlier than the edge
     - Valid 4.5 ns before the next edge, held until that edge
   * - ``log_ready``, ``log_valid``, ``log_data``
     - ``core_clk``, 1 ns
     - Valid at most 550 ps after the edge, changing no earlier than the edge
     - Valid 550 ps before the next edge, held until that edge

Each budget counts from the clock's mean arrival at the hub's registers, not from the edge at the die pin. At the top's registers the mean arrival of ``core_clk`` is 387.5 ps at SS and 259.9 ps at FF (``make checks`` in the clean build). The log stream is system-synchronous to ``core_clk``, so the host's log receiver must run on the same clock, aligned to that arrival, and meet the 550 ps on its side.

Every APB transfer takes at least 4 ``apb_clk`` cycles, because it crosses into ``core_clk`` and back, and the slave inserts wait states until then. A log record is taken in each cycle in which ``log_valid`` and ``log_ready`` are both 1 (Interface, Log stream).

The sign-off items that hold the APB and log outputs in ``func`` also hold the transmit lanes, which miss there (Open items), so these outputs have no passing figure of their own from sign-off. Their inputs passed in the top's whole run of the clean build.

Delivered views
---------------

The Makefile builds every view from a clean checkout (see the README for its targets). Each timing view is written in a session with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 28 30

   * - View
     - Level
     - Corners or modes
     - Note
     - Checked by
   * - GDS
     - ``bb_hub``
     -
     - Merged with the partitions' and the SRAMs' layouts
     - The hand-off checks below. Both levels' whole sign-off runs in the clean build passed drc, and their lvs passed but for the top's wells item (Open items)
   * - LEF abstract
     - ``bb_hub``, ``bb_port``
     -
     - ``bb_port`` has its pins on M4 and M6 and its power pins on M6. ``bb_hub`` has its signal pins on M4 and M5
     - The hand-off checks. The top's sign-off reads the partition's abstract
   * - Liberty timing model
     - ``bb_hub``, ``bb_port``
     - SS, FF, TT
     - The SRAM has a typical view only, derated by 10%. Arcs through the banks are estimates
     - The top's sign-off reads the partition's views. At the top's load and slew their transmit arcs match the partition timed alone within 0.7 ps (run record Closing for hand-off). The top's own views are checked only for their library names
   * - Netlist (Verilog)
     - ``bb_hub``, ``bb_port``
     -
     - Scan chains stitched. ``bb_hub`` instantiates ``bb_port`` eight times
     - Equivalence with the RTL, with ``scan_en`` at 0, passed in both whole runs of the clean build. The die scan shift check above
   * - SPEF
     - ``bb_hub``, ``bb_port``
     -
     - ASAP7 has one RC set, so one extraction serves every corner
     - The parasitics item of both whole runs of the clean build. The own clock check reads 686 drivers without wires, all tie cells and abutted pins
   * - SDC
     - ``bb_hub``, ``bb_port``
     - ``func``, ``shift``
     - The sign-off constraints of each mode
     - The sdc, constrained and exceptions items of both whole runs of the clean build, and the checksums in the hand-off checks
   * - Per-lane skew table
     - All sixteen links
     - SS, FF
     - Offset of every ``rx_`` and ``tx_`` lane against its forwarded clock at the pin
     - ``make check-lanes`` (Board link lane skew)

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

Instantiating the hub
---------------------

``bb_hub`` has no parameters. The engine count ``NUM_HASH`` is a constant of the package ``bb_pkg``, and the ``ID`` register returns it. The RTL files are listed in ``rtl/bb_hub.f``, and those of the partition alone in ``rtl/bb_port.f``.

To simulate the RTL you also need a bank model and two cell models; ``tb/sim_models.f`` lists them. The bank model is the project's ``tb/models/fakeram7_2048x39.sv``, which every simulation and both sign-off configurations use. The ASAP7 platform's ``verilog/fakeram7_2048x39.v`` does not serve: it ORs each write into the old word and drives its read data unknown on an edge with ``ce_in`` low, so a hub simulated with it finds its first lookup uncorrectable. The design relies on three properties of a bank, against which the model of the SRAM that replaces the fakeram is to be checked: a write replaces the word; on an edge with ``ce_in`` high the read port gives the word from before the edge, also when that edge writes it; and the read data holds while ``ce_in`` is low (Specification, Clock gates of the top, relies on the last). The cell models of ``ICGx1_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R`` come from the ASAP7 platform (``$FLOW_HOME/platforms/asap7/verilog/stdcell``). These two cells are instantiated by the clock gate and clock divider wrappers.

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

Open items
----------

The partition is signed off. The top is SIGNOFF OPEN on the items below. Figures that rest on the partition's Liberty views are estimates, because those views derate the partition's own tree on both sides of a lane and its clock.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Figure and run
     - Stand-in or next step
   * - Top lvs, n-wells without a tap (the sign-off command's limit)
     - 1,920 n-wells, all inside the partitions (240 in the partition's GDS, times eight), because the check takes taps only from the top's own cells
     - The partition's own lvs passes its wells on the same GDS file, and ``make check-wells`` finds a tap in every n-well of the top's own rows
   * - Transmit lanes, setup at the die pins in ``func`` (the sign-off command's limit, estimate)
     - -19.1 ps at SS, -8.6 ps at TT, -2.8 ps at FF, 72 of 171 endpoints, in the top's whole run of the clean build, as on the earlier layouts
     - The flat check (``make check-flat-timing``, func_lanes_setup) times the same window with both netlists and wires and passes, +6.2 ps at SS and +13.2 ps at FF
   * - Transmit lanes, hold at the die pins in ``func`` (the sign-off command's limit, estimate)
     - -18.3 ps at SS and -1.5 ps at TT in the same runs
     - The flat check (func_lanes_hold) passes, +7.3 ps at SS and +23.8 ps at FF
   * - Three partition trials that took the tree out of the transmit arcs (estimate)
     - A passed neither lane check at SS (setup -0.08 ps, hold -0.7 ps) and missed ``output_hold/shift/FF`` by 1.9 ps. B missed setup by 1.4 ps and hold by 2.6 ps at SS. C passed the lanes (setup +1.0 ps, hold +4.7 ps at SS) and missed ``output_hold/shift/FF`` by 4.7 ps and ``output_hold/shift/TT`` by 0.2 ps. Each was judged by the slack run on the top of d67aa99 (run record Closing for hand-off, Transmit lanes under the partition's timing views)
     - None was adopted, because each would turn a limit of the command into a miss of the design
   * - Surviving mutants
     - Top: 0 (allocator priority after a refusal) and 93 (order of the log sources after reset), 29 of 30 killed and 19 of 20 in control logic. Partition: 14, 19 and 20, 27 of 30 killed and 20 of 20 in control logic. From the whole runs of the clean build
     - Mutants 14 and 20 are equivalent while the lookup protocol's bound holds, 19 and 93 change only what the specification leaves free, and 0 needs a check at the partition pins that the bench does not reach (run record Testbench for closure and release, Surviving mutants)
   * - The top's Liberty views
     - Arcs through the banks rest on the SRAM's typical-only view and are estimates. Arcs that an exception named by ``-through`` or ``-to`` relaxes (the partitions' receive resets) can be too tight
     - Time the hub flat, with both netlists and SPEF files, where an arc decides
