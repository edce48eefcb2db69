Power and drop on the sustained traffic
=======================================

The requirements measure throughput and take the activity for power from the testbench's sustained workload run, one round per board every 16 core cycles with all boards active, and the static drop must hold for that activity. Until commit a502032 both levels' sign-off took the activity of the whole workload run, most of which is bring-up: table and network loads over the APB and idle links. Since release 1.2 gates nearly every flop of the partition and every bank, power follows the activity, and the whole run understated it. This record covers the window, the partition's drop against its share, the grid change that mended it and the sign-off of both levels on the new layouts. All runs are from 2026-12-25, in a build folder that started empty that day.

Window
------

The workload run is ``+test=workload +seed=1``. ``make build/tb/run.workload.log`` (RTL, bench of the sources) printed:

.. code-block:: text

    6085.750 ns  ID bb5d0002, networks and 4-bit table loaded in 93 transfers, longest 7 apb_clk cycles
    6145.750 ns  60 rounds on every board, phases staggered
    7305.750 ns  traffic done, checking registers
   FIGURE round_cycles 16
   BENCH PASS

The bench starts the boards 40 ns after the note, each side staggered by 4 ns a port and each board on its next clock edge, so all eight boards send from 6,200 ns at the latest. Each sends a reference packet and 60 rounds back to back, 61 packets of 16 ns or a little more (the run's boards are 80 to 120 ppm slow), so the first board's last round ends after 7,161 ns. The window is 6,300 to 7,150 ns (``[power]`` ``from_ns`` and ``to_ns`` in ``signoff/bb_port.toml`` and ``signoff/bb_hub.toml``): it leaves out the bring-up and the first six or seven rounds of each board, which the bench also skips before it measures, and ends while every board still sends. Sign-off runs the same bench on the final netlists, and its run took the same 10,605.75 ns as the RTL run.

Partition on the layout as it stood
-----------------------------------

The partition's layout of commit 0fe87e4 was rebuilt in the empty build folder (``make synth-bb_port eco-bb_port final-bb_port views-bb_port THREADS=4``). ``signoff run signoff/bb_port.toml --only power,ir -j 4``, without a window (0fe87e4) and with it (a502032):

.. code-block:: text

   whole run
   power  total     2.17 mW on the run test=workload,seed=1, mode func, corner TT
   ir     drop/VDD  0.44029 % (at most 0.5), 3.08 mV at clkbuf_leaf_17_core_clk (1.674, 72.09)
   ir     drop/VSS  0.49214 % (at most 0.5), 3.45 mV at clkbuf_leaf_17_core_clk (1.674, 71.82)

   window 6300 to 7150 ns
   power  total     4.295 mW on the run test=workload,seed=1, mode func, corner TT
          note: activity is counted from 6300 to 7150 ns of the run's 10605.8
   ir     drop/VDD  0.47957 % (at most 0.5), 3.36 mV at clkbuf_leaf_17_core_clk (1.674, 72.09)
   ir     drop/VSS  0.53171 % (at most 0.5), 3.72 mV at clkbuf_leaf_17_core_clk (1.674, 71.82)   FAIL

Power doubled in the window, but the drop rose by only 8%: the worst point is fed mostly by current that does not follow the activity. The drop map (``ir/VSS.voltage.csv``) has four cells above 3.0 mV, all on the core's west edge at y = 71.8 um: the clock leaf buffer ``clkbuf_leaf_17_core_clk`` at x = 1.67 um, two edge cells and a flop beside it. The next worst cell, inside the grid, reads 2.96 mV. The partition's M5 straps stand at a 5.4 um pitch from 2.7 um into the core (x = 3.78 to 58.02 um), so the M1 and M2 rails run 2.7 um beyond the first strap on the west side and 4.4 um beyond the last on the east, fed from one end only, where a rail between two straps is fed from both.

Grid change
-----------

Commit 9e29ebf adds one M5 strap pair at each edge of the core (``flow/bb_port/pdn.tcl``), at x = 1.38 / 1.62 um and 61.68 / 61.92 um, on the same 0.12 um straps and vias as the rest. Nothing else changes. The partition's layout was built again from the floorplan (``THREADS=4``): detailed route with 0 violations, the flow's timing at the final stage +4.4 ps setup at SS and +8.7 ps hold, and the DEF holds the 26 M5 straps.

Partition sign-off
------------------

``signoff run signoff/bb_port.toml -j 8 --record`` (commit 9e29ebf, 16:33 to 17:47 UTC):

.. code-block:: text

   PASS  power        4 of 4 items passed, 3946 s
     total   4.282 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed, 4051 s
     drop/VDD 0.33771 % (at most 0.5), 2.36 mV at clkbuf_0_g_engine_0__u_hash_g_word_6__u_taps__001_ (9.234, 72.09)
     drop/VSS 0.35471 % (at most 0.5), 2.48 mV at clkbuf_0_g_engine_0__u_hash_g_word_8__u_taps__001_ (6.048, 71.82)
   PASS  mutants      2 of 2 items passed, 4451 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=4.2823 period_ns=1 setup_slack_ns=0.004162 hold_slack_ns=0.008995 timed_endpoints=35412 ...
   SIGNOFF PASS bb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The drop is 0.34% and 0.35% of the supply, against the 0.5% share. Coverage is 100% of 497 lines and 183 branches; mutants 26 of 30 and 19 of 20, with the same survivors as before (2, 11, 21, 22 and 105; 10 proved equivalent by the check). ``make power-breakdown SIGNOFF_RUN=build/signoff/bb_port`` on this run, whose sums equal the run's:

.. code-block:: text

   kind                                mW   share
   clock tree                       1.465   34.2%
   clock gates                      0.153    3.6%
   register clock                   1.042   24.3%
   register data                    0.462   10.8%
   logic                            0.562   13.1%
   buffers                          0.546   12.8%
   leakage                          0.051    1.2%
   total                            4.282

Top
---

The top was laid out again on the new partition (``make synth-bb_hub`` to ``final-bb_hub``, ``THREADS=6``, commit 9e29ebf; the ECO stage took 5,794 logic cells to RVT). Before the window, the top's power and drop on the layouts of 9ada76b, with the partitions at 2.17 mW each, were (release record, Release 1.2):

.. code-block:: text

   PASS  power        12 of 12 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1470 s
     drop/VDD 1.0136 % (at most 2.5), 7.09 mV at clk_south_gates (133.596, 134.19)
     drop/VSS 1.3013 % (at most 2.5), 9.11 mV at clk_north_gates (133.866, 401.22)
   die 60.01 mW

``signoff run signoff/bb_hub.toml -j 12 --record`` after the partition's run above, so that each partition counts at 4.282 mW (17:47 to 18:58 UTC):

.. code-block:: text

   OPEN  slack        37 of 42 items passed, 536 s
     fail output_setup/func/SS: -0.023133 ns (at least 0), u_port3/tx_d[2] to tx_d[26]; 72 of 171 endpoints miss [open: tool: ...]
     fail output_hold/func/SS: -0.020194 ns (at least 0), u_port1/tx_d[4] to tx_d[12]; 72 of 171 endpoints miss [open: tool: ...]
   OPEN  lvs          6 of 7 items passed, 955 s
     fail wells: 1856 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  power        12 of 12 items passed, 3324 s
     total   89.74 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed, 3839 s
     drop/VDD 1.2673 % (at most 2.5), 8.87 mV at clk_north_gates (133.866, 401.49)
     drop/VSS 1.159 % (at most 2.5), 8.11 mV at clk_north_gates (133.866, 401.22)
   PASS  drc          3 of 3 items passed, 4241 s
   PASS  mutants      2 of 2 items passed, 4276 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN bb_hub (not signed off): 27 passed; open: lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

The top is open only on the two ``tool:`` rows of ``signoff/pending``, tried again here, with their figures renewed from this run (the other slack items of the run: func setup +24.8 ps at SS, hold +15.7 ps at FF). The drop is 1.27% and 1.16% against the top's 2.5%, at the north bank gates' root beside the spine; with the partition's 0.35% on top, the worst path from a bump to a cell stays under 1.7% of the 3%. Coverage is 98.8% of lines and 98.2% of branches; mutants 28 of 30 and 16 of 20, with the survivors of the earlier run (0, 1, 90, 93, 96 and 109).

``make check-power-targets`` on the two runs:

.. code-block:: text

   check port_power                 pass  4.28 mW, target 7.28 mW (partition, sustained traffic of the workload run at TT)
   check die_power                  pass  89.74 mW, target 118.0 mW (die, sustained traffic of the workload run at TT)
   check top_own_power              pass  23.48 mW, target 27.7 mW (die 89.74 less 8 x 4.282 and 8 banks at 4 mW)

``make power-breakdown SIGNOFF_RUN=build/signoff/bb_hub`` puts 10.84 mW of the top's own 23.48 mW in the banks' views (the 4 mW allowance a bank is counted apart), 3.34 mW in the clock tree and 4.18 mW in register clock pins.

Own checks
----------

``make checks CHECK_JOBS=3 THREADS=2`` on the same layouts (16:47 to 18:26 UTC): all 12 pass (check-clocks, check-lanes, check-floorplan-figures, check-flat-timing, check-shift-hold, check-scan-shift, check-scan-shift-hub, check-xcheck, check-scan-bank, check-wells, sim, sim-lockstep). Lines that moved:

.. code-block:: text

   check partition_insertion          PASS  186.3 ps from the core_clk pin to the latest sink, limit 200 ps
   check partition_skew               PASS  33.6 ps over 8467 sinks, limit 50 ps
   check die_skew                     PASS  59.9 ps over every flop and bank clock pin, limit 90 ps
   check partition_pins_target        PASS  the latest partition pin at 234.1 ps from the die pin, target 240 ps
   check receive_lanes                PASS  d from -43.4 to -8.2 ps over 144 of 144 lane edges, limits -80 and +120 ps
   check transmit_lanes               PASS  offset from -13.4 to -5.0 ps over 144 of 144 lane edges, limit 50 ps
   check func_setup_SS                PASS  worst setup slack 10.4 ps between registers over 11 clock groups
   check func_hold_FF                 PASS  worst hold slack 9.4 ps between registers over 10 clock groups
   check slvt_share_bb_port           PASS  668 of 27222 cells SLVT, 2.5%, limit 25%
   check slvt_share_bb_hub            PASS  1945 of 32595 cells SLVT, 6.0%, limit 25%

``make lane-table LANE_TABLE=runs/lane_table_1_2.rst`` renewed the lane table from these logs: every lane inside its budget, worst receive margin 36.6 ps and worst transmit margin 36.6 ps at SS (47.3 and 36.7 ps on the layouts of 9ada76b). The receive lanes moved about 10 ps earlier with the new partition layout.

``make handoff THREADS=4`` on these layouts, after both sign-off runs (19:46 to 19:54 UTC): every hand-off check passed, the merged GDS's (one top cell, eight partitions, 53,931 cells in the partition as in its DEF) and the checksums of each level's GDS and constraints against its sign-off run (bb_port PASS, bb_hub OPEN).

``signoff run signoff/bb_port.toml -j 4 --release`` was started at 19:06 UTC beside the landing checks and had passed every check it had reached (lock, lvs, grid, equiv, electrical, parasitics, corners, slack, rtl, crossings and routing among them) when this record was written at 20:30 UTC; its verdict is not known. Not run on these layouts: ``signoff run --release`` of the top, and a clean-clone ``make signoff``.
