Whole sign-off runs
===================

Each level was run whole with ``signoff run signoff/NAME.toml -j 4``, the partition first. ``signoff/pending`` lists every item that is still open, with its figure. The first two runs of each level are recorded below. The runs on the layouts of commits e3e71a8 and ea4b61c, with ``--record``, are in runs/closure.rst: the partition is signed off there, and the top is open only on items of the sign-off command's own limits.

Partition ``bb_port``
---------------------

The first whole run read the routed partition of the working tree after commit 8120df9. Its shift timing sessions read a constraint file that was edited while the run went on, so its shift figures are not trusted. The second run read the partition rebuilt at commit 0aa6c56 with the scan input buffer kept, the receive lanes' shift budget and the two structure entries.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run (0aa6c56)
   * - Verdict
     - FAIL
     - FAIL: 25 checks passed, ir and record failed, both now listed
   * - structure
     - FAIL: constant record bits ``log_data[1:0]``, ``[63:61]``; unread ``cfg_wdata[31:30]``
     - PASS, with both listed under ``[[allow]]`` and their reasons
   * - electrical
     - FAIL: ``scan_in[1]`` reaches logic without a buffer
     - PASS
   * - slack
     - FAIL: hold in shift -2.8 ps at TT on ``rx_d[3]``
     - PASS, 36 of 36
   * - sdc, exceptions
     - FAIL, read from a file changed during the run
     - PASS
   * - ir
     - FAIL: 0.65% VDD, 0.67% VSS against 0.5%
     - FAIL: 0.646% VDD, 0.656% VSS against 0.5%
   * - mutants
     - 25 of 30 (83.3%), control 19 of 20
     - PASS (27 of 30 in the landing checks, control 19 of 20)
   * - coverage
     - 100% of lines (561), 100% of branches (212)
     - PASS
   * - bench, gatesim, equiv, rtl, crossings, clocks, lvs, drc, routing, power
     - PASS
     - PASS

The first run gave 16 cycles a round, a latency of 10, 8.33 mW at TT on the workload, 0 router violations, 179,396 um of wire and 81.4% utilization after routing. The figures sections of both runs' ``report.json`` hold the rest.

Every slack item of the second run passes, so the partition meets setup and hold in ``func`` and ``shift`` at SS, TT and FF with extracted parasitics and 5% derates. The remaining miss is the grid: the drop peaks at the clock leaf buffers, which cluster between the M5 and M6 straps. A denser strap pitch is the next fix.

Top ``bb_hub``
--------------

The first whole run stopped at once: the netlist reader found a clock buffer and its net under one name (``clk_bank_u_bank0_u_ram``). The trunk, pad and bank clock nets were named apart from their cells (commit 8120df9) and the top was rebuilt from placement with the new partition views. The second run read that layout.

.. list-table:: Second run, commit 0aa6c56
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - FAIL: ``scan_out`` tied low and ``scan_in`` unread, because the chains do not reach the die pins yet
   * - crossings
     - FAIL: 40 crossings at the partition boundary have no entry; the core reset is seen reaching the partitions' pins
   * - lvs
     - FAIL: 1920 n-wells without a tap in the north region's rows
   * - slack
     - FAIL: transmit lanes at the die pins, setup -41.0 ps at SS and hold -28.2 ps at SS (72 of 171 endpoints)
   * - ir
     - FAIL: 33.5% VDD, 36.4% VSS against 2.5%
   * - gatesim
     - FAIL: from random starts 2 and 3 port 6 still drives ``tx_fclk`` and ``tx_frame`` three core clock edges into reset
   * - mutants
     - 24 of 30 (80%) in the landing checks
   * - coverage, bench, equiv, rtl, placement, grid, power, electrical, parasitics, corners, macros, routing, constrained, clocks, exceptions, sdc
     - PASS

The drop of 33% against the floorplan estimate of 0.98% says that the routed top's grid is not fed the way the estimate assumed, and is the first thing to read next. What did not run or was not judged: the levels check needs the partition's PASS, and no run was recorded with ``--record``.
