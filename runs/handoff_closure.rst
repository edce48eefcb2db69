Closing for hand-off
====================

The whole runs on the layouts of commit ea4b61c (closure.rst) left the partition signed off and the top with a shift miss, two transmit lane rows that the sign-off command's handling of a hardened block fails, the wells row and a top run that never reached its end. This record gives the cause and fix of each, and the trials behind them. Trial layouts were built in build folders of their own from the same netlists, with the settings named, and judged with ``signoff run signoff/bb_hub.toml --only slack``.

Die scan pins
-------------

The sixteen partition chains had their die pins at the south centre, beside ``core_clk``. The head of each receive chain takes the falling ``rx_fclk`` edge, so in ``shift`` the tester's 4 ns input delay leaves the path from the die pin 1 ns, and the flow bounded the scan pins only by 6 ns. Port 5's receive chain was reached across the die and the bank column through 24 repair buffers (0.99 ns) and missed setup at SS::

   -0.0819 scan_in[11] u_port5 rx_fclk_5)
   -0.0195 scan_in[1] u_port0 rx_fclk_0)

Each partition's four chain pins now stand on the die edge in the stack gap below its link pins, chain 19 in the APB group beside ``apb_clk`` and chains 16 to 18 beside ``core_clk`` (``flow/bb_hub/pins.tcl``). The flow's constraints give the receive chains' heads the tester's 4 ns and bound them to the 5 ns half period (``constraints/bb_hub.sdc``). The top was rebuilt from synthesis with ``THREADS=6`` (commit d67aa99), and the same path now runs through the pin buffer and two slew buffers::

   4.0014 v scan_in[11] (in)
   4.0410 v scan_in_buffer_11/Y (BUFx4_ASAP7_75t_L)
   4.0973 v load_slew19327/Y (BUFx3_ASAP7_75t_R)
   4.1488 v load_slew19328/Y (BUFx3_ASAP7_75t_R)
   4.1532 v u_port5/scan_in[1] (bb_port)
   0.7911   slack (MET)

.. list-table::
   :header-rows: 1

   * - ``shift``, sign-off slack run
     - Layout of ea4b61c
     - Layout of d67aa99
   * - Worst receive chain head, setup at SS
     - -81.9 ps (``scan_in[11]``)
     - +771.3 ps (``scan_in[3]``)
   * - Worst setup at SS, every path
     - -81.9 ps
     - +227.8 ps
   * - Worst hold at FF, every path
     - passed
     - +15.3 ps

The top's floorplan check (``make check-floorplan-bb_hub``) now holds each chain's pins beside its partition. On the final DEF of ea4b61c it fails as it should::

   check pin_sides        FAIL  8 boards placed; wrong: {scan_in[0] south} {scan_in[10] south} ...

and on that of d67aa99 it passes. The check also had not read the SLVT cells' LEF since the clock trees took SLVT cells, and stopped on the routed DEF; it reads it now.

Partition utilization
---------------------

The own floorplan check measured the routed partition, 68.9% of its 8,174.1 um2 core, against the 60 to 66% band of 62%. The outline, though, is sized at the floorplan by the synthesized cells with scan flops, which is how the flow defines utilization, and it is fixed for die cost (the locked goal of at most 8,600 um2 of die). Repair, the clock tree and hold buffers then add cells inside it. The check now holds the outline to the band by that definition, reading the flattened synthesis netlist with every flop counted as its scan twin against the core that the DEF's rows span, and reports the routed density beside it without a limit::

   check utilization                  PASS  62.3% of the 8174.1 um2 core (480 rows) by 26149 cells
                                            of synthesis with scan flops (5091.5 um2), target 62% (60 to 66%)
   Routed density 68.9% of the 8174.1 um2 core, with repair, tree and hold buffers (no limit)

The same count as ``make outline-bb_port`` gives (5,091.5 um2). On a copy of the routed DEF with its top 80 rows removed it fails::

   check utilization                  FAIL  74.7% of the 6811.8 um2 core (400 rows) by 26149 cells ...

Transmit lanes under the partition's timing views
-------------------------------------------------

Sign-off times the top with the partition's Liberty views. Each lane arc and the ``tx_fclk`` arc of a view holds the partition's tree from its pin to the shared transmit leaf, 158.1 ps late and 147.4 ps early at SS, and the top derates both arcs by 5% and can take back nothing of them as common path. The early and late figures also differ by the range of pin capacitance that the cells' views carry (the tree's root net reads 43.4 fF late and 38.3 fF early). On the layout of d67aa99, whose partition is that of ea4b61c::

   fail output_setup/func/SS: -0.01913 ns (at least 0), u_port1/tx_d[6] to tx_d[14]; 72 of 171 endpoints miss
   fail output_hold/func/SS: -0.018258 ns (at least 0), u_port4/tx_d[0] to tx_d[32]; 72 of 171 endpoints miss

The same window passes in the own flat check (+6.3 ps setup, +7.3 ps hold at SS), where the common path is credited down to the leaf. The partition alone, timed without derates at the top's 44 ps clock slew and with a 1.6 fF load, gives 263.0 ps for the late falling arc to ``tx_d[6]`` and 255.8 ps for the early rising arc to ``tx_fclk``, against 262.9 and 255.1 ps in the top's report once the derates are taken out. The views therefore already hold the arcs at the top's load and slew within 0.7 ps, and views written at that load and slew could not gain. A shorter output chain would shrink only the part that flat timing derates as well: of the 105 ps from the launch flop's clock pin to the partition pin, 62 ps is the flop's own clock-to-output, so at most about 2 ps a side could be won.

The attempts therefore took the tree out of the arcs. Each was a partition layout of its own from the netlist of ea4b61c (``make final-bb_port views-bb_port``, ``THREADS=4``), with a change in ``flow/bb_port/transmit.tcl`` after the tree, judged by the top's slack run on the layout of d67aa99 with the new views.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Partition alone, SS
     - Top, ``func`` lanes
     - Top, other misses
   * - Committed (transmit flops on a leaf of the full tree)
     - setup +4.6, hold +7.1; lanes +4.9 / +6.9
     - setup -19.1 SS, -8.6 TT, -2.8 FF; hold -18.3 SS, -1.5 TT
     - none
   * - A: the transmit leaf's buffer fed from the clock pin, its 36 flops with it
     - setup -27.5 (other flops on the leaf, now 155 ps early); lanes +5.1 / +5.3
     - setup -0.08 SS, hold -0.7 SS, TT and FF pass
     - ``output_hold/shift/FF`` -1.9 ps
   * - B: the leaf's 36 flops on the clock pin's net, no buffer
     - setup -53.6, hold -13.1; lanes -12.7 / -13.1
     - setup -1.4 SS, hold -2.6 SS
     - ``hold/shift/FF`` -1.6 ps
   * - C: the divider and the nine launch flops alone on a ``BUFx12f`` of their own, fed from the clock pin
     - setup -1.6; lanes +4.7 / +9.2
     - pass: setup +1.0 SS, +6.6 TT, +9.9 FF; hold +4.7 SS, +15.7 TT, +21.8 FF
     - ``output_hold/shift/FF`` -4.7 ps, ``output_hold/shift/TT`` -0.2 ps

Attempt C passes the lanes, but with the launch flops 160 ps ahead of the rest of the partition (55.2 ps from the pin against up to 215.3 ps) the lanes switch before the mean ``core_clk`` arrival that the tester's hold of 0 ns in ``shift`` is measured from, and they miss it by 4.7 ps at FF. Delaying the branch by that much at FF costs about 1.5 ps of the lanes' 5.7 ps window at SS, which leaves no margin on either side, and the partition's own setup would need closing too. A lane row that the command fails by the way it times a hardened block would have become a miss of the design, so none of the three was adopted. The rows stay with the committed layout's figures, and the own flat check (``make check-flat-timing``, ``func_lanes_setup`` and ``func_lanes_hold``) stands in for them.

Wells
-----

The top's lvs check counts the partitions' 1,920 n-wells as untapped (240 merged n-wells in the partition's GDS, times eight), because it takes taps only from the top's own cells and traces ``bb_port`` as a black box. The row stays ``tool:``. Its stand-ins are the partition's own lvs check, which passes wells on the same partition GDS file that the top merges, and ``make check-wells``, which finds a tap in every n-well of the top's own rows.

ECO stage, testbench and clean build
------------------------------------

The ECO stage (record ECO stage on the routed levels) now runs between detailed routing and the final stage at both levels. On the layouts of d67aa99 it found no miss at either level and passed both databases on unchanged. The surviving mutants and the testbench's CPU time are recorded in Testbench for closure and release. The clean build of ``make signoff`` at a29037f, with both levels' verdicts and every own check, is recorded in Release 1.0. It reproduced the layouts above byte for byte, and it found one new miss: the die pin to the north partitions' ``core_clk`` pins reads 251.2 to 252.0 ps at SS against 250 ps on the top of d67aa99, where the top of ea4b61c read 237.3 to 242.1 ps.

What was not run
----------------

No trial of the three lane attempts was taken to a whole sign-off run or to the own checks. Attempt C's partition setup miss (-1.6 ps at SS) was not traced. The clock miss above was found after the clean build and was not worked on in this closure.
