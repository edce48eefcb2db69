Closing the first pass
======================

The first whole sign-off runs (signoff.rst, commit 0aa6c56) left ten classes of miss at the top and two in the partition. This record gives the cause of each, the fix, and the figures before and after. Trial layouts were built under ``build/exp/`` with the settings named, then the committed flow was run again from the partition's netlist to the top's GDS.

Partition
---------

Hold was repaired with 35 ps kept back, which added about 13,400 buffers, most of them on shift paths between neighbouring scan flops, and took the routed core to 80.5%. The drop peaked at the clock leaf buffers that sit between M5 straps 10.8 um apart. The trial ``exp/port_v2`` kept 10 ps of hold margin and put the M5 straps at 5.4 um. Its whole sign-off run passed every check but ``record``, which needs ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0aa6c56)
     - After (``exp/port_v2``)
   * - Hold buffers, tree and global route
     - 6,090 and 7,327
     - 2,002 and 640
   * - Utilization after global route
     - 80.5%
     - 69.7%
   * - Static drop, VDD and VSS
     - 0.646% and 0.656%
     - 0.33% and 0.35%
   * - Sign-off slack items, both modes, SS, TT, FF
     - 36 of 36
     - 36 of 36

Top
---

Supply drop
~~~~~~~~~~~

The top's configuration did not include the bump points that ``make drop-bb_hub`` writes, so sign-off fed the grid at the M6 pin shapes on the die's edges and read 33.5% of drop. With ``flow/bb_hub/power_sources.toml`` included, the same layout reads 1.74% on VDD and 1.70% on VSS against 2.5%::

   Net              : VDD
   Worstcase IR drop: 1.22e-02 V
   Percentage drop  : 1.74 %

Scan chains
~~~~~~~~~~~

The top's flops are now scan flops, stitched after global placement into chains 16 to 19, and the partitions' chains run from their die pins and back through kept buffers. The structure items on ``scan_out`` and ``scan_in`` pass. The first stitched layout ended chain 17 on the first stage of the APB request synchronizer, which the crossings check failed::

   stage 1 of 2 (u_apb.u_request_sync.stage[0]) must feed one flip-flop of its own clock
   and nothing else, and feeds scan_out[17], u_apb.u_request_sync.stage[1]

The stage's synchronous reset puts an OR gate in front of D, and the search for crossings stopped at the first cell that was not a repeater. It now follows the whole input cone for four cells.

The die's scan pins had budgets against ``core_clk`` at 1 GHz, which no chain from the south edge to a partition can meet (-1.10 ns at SS). The flow bounds them to the tester's 6 ns, and ``func`` takes them as false paths, since ``scan_en`` at 0 keeps ``scan_in`` from every flop (Specification, Timing exceptions).

Crossings and wells
~~~~~~~~~~~~~~~~~~~

The 40 unlisted crossings were the link reset bits into the partitions' ``rx_rst_n`` pins and the constant record bits ``log_data[1:0]``, which the partition's view gives no clock. Both have entries now, as does ``core_rst_n`` into the partitions' reset pins. The wells item counts the 240 n-wells inside each partition as untapped (8 x 240 = 1920), because it takes taps only from the top's own cells. ``make check-wells`` stands in: all 5,503 of the top's own n-wells hold a tap, and the partition's GDS passes alone.

Reset from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level runs from random starts 2 and 3 failed at 3 ns with ports 3, 5, 6 and 7 still driving ``tx_fclk``, ``tx_frame`` or ``tx_d``. The bench declared ``core_rst_n`` with no start value, so from those starts the pin began at 0 and never fell, and the reset synchronizers in the partitions, simulated as RTL at the top, cleared only on a clock edge. Both reset pins now start at 1 and fall at time 0, and every gate-level run passes.

Transmit lanes at the die pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port buffering and repair had left the lanes on ``BUFx2`` RVT cells and the forwarded clocks on ``BUFx6f``, which put the data about 20 ps behind its clock. Every lane and ``tx_fclk`` now leaves its partition through one LVT ``BUFx6f`` 1 um from the die edge. The first run with these buffers put the west ports' buffers on the east edge, since the side test compared the pin with the core's edge, which is the die's. That layout is kept as the bad input of the flat lane check, which failed it by -189.1 ps (setup) and -237.9 ps (hold).

Timed by the partition's Liberty views, the lanes still miss on both sides of the window at every corner. The views hold the partition's own tree to the transmit leaf (about 187 ps at SS) inside every lane and clock arc, so the top derates it separately on each side and can give no credit for it as common path. Its derate and the library's minimum and maximum pin capacitances cost about 36 ps on each side. Flat timing credits it.

Legs into the banks
~~~~~~~~~~~~~~~~~~~

With the top's flops swapped for scan flops, the allocation legs into the banks missed by 91 ps after routing at SS, and repair stopped early (RSZ-9960). Trials from the same netlist:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - ``core_clk`` WNS at global route, SS
     - After routing, SS
   * - ``exp/hub_v4b``
     - RVT and LVT, no setup margin, later bank clocks
     - -122.8 ps
     - 
   * - ``exp/hub_v4``
     - RVT, LVT and SLVT, 20 ps setup margin, later bank clocks
     - +2.7 ps
     - +38.7 ps

The second is in the flow. On the final top, 3,316 of 33,619 cells are SLVT (9.9% against 25%, ``make checks``). Each bank clock buffer also hangs on its leaf net now, one buffer after the registers that feed the bank, because the read leg out of the banks has over 300 ps to spare.

The GDS of the first layout with SLVT cells lost all 17,054 of them, because the merge's layer file, which lists the LEFs, is written once and was older than the setting. The top's final stage now writes it again.

Clock trees
~~~~~~~~~~~

The layout rebuilt at commit 2e62006 missed three clock targets in ``make check-clocks`` at SS: the partition's tree read 221.3 ps from its pin to the latest flop alone (178.7 ps earliest), 208.6 to 209.7 ps inside the die with 50.4 to 50.8 ps of skew, and the die's skew 100.1 ps against 90. By group of sinks, without derates::

   core_clk: 70989 sinks, insertion 392.6 to 492.7 ps
     partition sinks         67408 sinks, late 417.3 to 452.1 ps, mean 433.7 ps
     bank clock pins             8 sinks, late 480.9 to 492.7 ps, mean 485.3 ps
     top registers            3573 sinks, late 424.3 to 461.1 ps, mean 439.1 ps

The partition's tree had five levels of LVT buffers, and the 136 gated branches of the network registers, each behind an RVT ``ICGx1``, were the latest. Timed again with the cells of the same routed netlist renamed (same parasitics), SLVT repeaters alone gave 196.7 ps, LVT gates alone 215.8 ps, and both 184.8 ps with 32.4 ps of skew. A hook after the tree now swaps both (``flow/common/clock_vt.tcl``), and the partition's repairs may not use SLVT cells. In the first trial the floorplan's repair still put SLVT gates into ``u_regs``, because it runs before the flow reads any bar on cells; the pin hook now sets the bar first.

.. list-table::
   :header-rows: 1

   * - Trial (a build folder of its own, from the netlist of 2e62006)
     - Partition pin to flop, SS, alone
     - Die skew, SS
     - Flat setup at SS
   * - Before (layout of 2e62006)
     - 178.7 to 221.3 ps, skew 42.6 ps
     - 100.1 ps
     - 
   * - Partition tree SLVT, top unchanged, top aimed 173 ps behind the pins
     - 148.7 to 180.7 ps, skew 31.9 ps
     - 115.6 ps
     - -30.5 ps
   * - Top's local trees SLVT too, top aimed 159 ps behind the pins
     - same
     - 69.3 ps
     - +45.0 ps

In the second row the top's registers, still on LVT local trees, could not come earlier than 31 to 34 ps behind their aim, while the partitions' flops had moved 40 ps earlier. Hold repair into the log merger's skid registers, which the partitions feed, then put six hold buffers on a path that the merger's own registers share, and that path missed setup by 30.5 ps. With the local trees and bank clock buffers in SLVT (third row) the registers sit at 392.9 ps on average against the partitions' 396.7 ps, the banks at 429.7 to 434.7 ps, and the hold buffers are gone. The layout at commit ea4b61c repeats the third trial exactly (same DEF and netlist of the partition).

Whole runs on the layouts of commit ea4b61c
-------------------------------------------

The build folder started empty (the machine's cache had been cleared), and the steps of ``make signoff`` rebuilt both levels at commit ea4b61c: ``make final-bb_port views-bb_port`` with ``THREADS=4``, then the top from synthesis to GDS with ``THREADS=6``.

The partition's first whole run failed lvs and drc: 1,146 SLVT cells (tree repeaters, fillers and decaps) were missing from its GDS, and the gaps broke ``ACTIVE.S.2A`` (85 markers) and ``ACTIVE.S.2B`` (5)::

   fail gds/cells: 1146 cells differ between the GDS and the database: FILLER_105_1099
   (DECAPx2_ASAP7_75t_SL) is not at its place in the GDS, ...

The merge's layer file had been written that morning, by the first rebuild at 2e62006, before the partition allowed SLVT cells, and the flow writes it only once. A change of the partition's settings now removes it (commit 8f0db86), as the top's final stage already did. The partition's GDS was written again and the top's final stage merged it again; neither DEF changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``bb_port``, ``signoff run signoff/bb_port.toml -j 5 --record``
     - SIGNOFF PASS, 26 checks
     - setup +4.6 ps, hold +7.1 ps over 35,002 endpoints; drop 0.40% VDD and 0.35% VSS; 8.51 mW at TT; mutants 27 of 30 and 20 of 20 in control logic; coverage 100% of 561 lines and 212 branches
   * - ``bb_hub``, ``signoff run signoff/bb_hub.toml -j 6 --record``
     - not finished: stopped with the session, after the items at the right
     - Passed: lock, size, structure, placement, design, equiv, grid, parasitics, electrical, corners, macros, crossings, clocks, constrained, exceptions, sdc, coverage, routing, bench (20 of 20), ir (1.77% VDD, 1.73% VSS), gatesim (16 of 16), mutants (survivors 0, 91 and 93, as on the layout of e3e71a8). Failed: slack, 36 of 42 items: the transmit lanes by the partition's views, setup -19.1 ps at SS, -8.6 at TT, -2.8 at FF, hold -18.3 at SS and -1.5 at TT (FF hold now passes), and setup in shift at SS, -81.9 ps on two scan chain heads (README, Open items). Not reached when the record was written: power, drc, lvs, antenna, levels, record. The ``bb_hub`` rows of runs/signoff.csv therefore still come from the run on the layout of e3e71a8

What was not run
----------------

The flat lane check was judged on the bad layout above and on the final layout only in ``make checks`` (own_checks.rst). The drop of the final top was read once, on the layout before the scan chains and lane buffers; the whole run records it again.
