Release 1.0
===========

Release 1.0 is the commit that holds this record. Its RTL, flow, constraints and checks are those of commit a29037f. The commits after it change one line of the testbench (b47857d, below), documents, generated tables and the pending list. The release figures come from one clean build of a29037f.

Clean build
-----------

A clean clone of a29037f was made with its ``build`` folder linked to an empty folder under ``/var/cache``, and ``make signoff`` was run there as one command::

   make signoff THREADS=3 CHECK_JOBS=3 SIGNOFF_PORT_CORES=6 SIGNOFF_HUB_CORES=9

The partition's layout ran on 4 threads and the top's on 6, as ``make signoff`` pins them. The run started at 18:39 UTC. Both levels were built from the RTL to GDS through the ECO stage by 19:05. The ECO stage found no miss at either level and passed each routed database on unchanged::

   ECO: no miss, 6_1_fill.odb is 5_route.odb unchanged, 8 s       (bb_port)
   ECO: no miss, 6_1_fill.odb is 5_route.odb unchanged, 46 s      (bb_hub)

The final DEF, netlist and SPEF of both levels are byte for byte those of the layouts built step by step in the working checkout (the partition's at commit ea4b61c, the top's at d67aa99 with the ECO stage), so the trials and slack runs recorded in Closing for hand-off apply to these layouts.

Sign-off
--------

The partition's run started at 18:55 and the top's, once the partition's had ended, at 19:35. Their verdicts as printed::

   SIGNOFF PASS bb_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bb_hub (not signed off): 24 passed; failed: power, ir; open: lvs, slack; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

``lock`` is not applicable in a clone that stands alone. Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), which this release holds.

.. list-table::
   :header-rows: 1

   * - Level
     - Figures
   * - ``bb_port``
     - Setup +4.6 ps (``tx_d[6]`` against ``tx_fclk`` at the pin) and hold +7.1 ps over 35,002 endpoints; drop 0.40% VDD and 0.35% VSS; 8.57 mW at TT in the workload run; mutants 26 of 30 and 20 of 20 in control logic (survivors 14, 19, 20 and 24); coverage 100% of 561 lines and 212 branches; gate-level runs 16 of 16; drc and lvs pass; die 8,595 um2
   * - ``bb_hub``
     - ``func`` setup +55.4 ps at SS and hold +15.3 ps at FF but for the transmit lanes at the die pins (setup -19.1 ps, hold -18.3 ps at SS, open as ``tool:``); ``shift`` setup +227.8 ps at SS; drc passes with 258 rules; lvs passes but for the wells item (``tool:``); levels passes on the partition's run; mutants 29 of 30 and 19 of 20 (survivors 0 and 93); coverage 98.8% of lines and 98.3% of branches; gate-level runs 16 of 16

The top's power check failed on one item::

   fail period/apb_clk: the workload test=workload,seed=1 runs apb_clk at 5 ns, and the mode func signs it off at 10 ns

and its ir check could not run without the workload's power. The testbench change of a29037f ran the table loads of the traffic runs, the workload included, with ``apb_clk`` at 5 ns to save CPU time. Commit b47857d keeps the workload run at 10 ns. The power, ir and bench checks of the top were then run again on the same layouts (in the working checkout, whose final DEF, netlist and SPEF are byte for byte those of the clean build)::

   PASS  bench        20 of 20 items passed, 713 s
   PASS  power        12 of 12 items passed, 827 s
   PASS  ir           2 of 2 items passed, 1229 s
           ir drop/VDD 1.1113 % (at most 2.5), 7.78 mV at clk_north_local (135.432, 414.45)
           ir drop/VSS 1.2779 % (at most 2.5), 8.95 mV at clk_south_local (135.27, 138.78)
           power total 62.72 mW on the run test=workload,seed=1, mode func, corner TT

This run was started with ``--only bench,power,ir`` in a build folder whose partition sign-off report was not that of the clean build, and it counted each partition only by its Liberty view, which holds no power. Its 62.7 mW and its drop therefore leave out the eight partitions (8.57 mW each in the partition's run) and understate the die. The clean build's whole run counted them (131.4 mW in total at TT, an estimate) but failed on the clock period. The top's drop with the partitions' currents was last measured on the layouts of ea4b61c, 1.77% on VDD and 1.73% on VSS, and was not measured again on the final layouts.

The whole run was not repeated at b47857d, and the partition's bench, whose workload run the same line changes, was run again only with its bench and power checks (``signoff run signoff/bb_port.toml --only bench,power``: both pass, 8.51 mW).


Own checks
----------

``make checks`` ran beside the partition's sign-off with three sessions side by side.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``check-clocks``
     - FAIL
     - Die pin to partition pins 251.2 to 252.0 ps at SS for ports 0, 1, 4 and 5 (limit 250), 236.0 to 238.2 ps for the others; pins matched within 16.0 ps; die skew 76.0 ps at SS and 54.1 ps at FF (limit 90); partition pin to flop 168.4 to 168.9 ps in the die, skew 40.3 ps; alone 180.7 ps, skew 31.9 ps
   * - ``check-lanes``
     - pass
     - Every lane edge of the sixteen links inside its budget at SS and FF; worst receive margin 38.1 ps, worst transmit 35.7 ps (``runs/lane_table.rst``)
   * - ``check-floorplan-figures``
     - pass
     - Partition outline 62.3% by the synthesized cells with scan flops, routed density 68.9%; SLVT 2.2% in the partition, 15.5% at the top; widest top channel 9.75 um
   * - ``check-flat-timing``
     - pass
     - ``func`` setup +50.2 ps at SS, hold +10.2 ps at FF; transmit lanes +6.2 / +7.3 ps at SS, +13.2 / +23.8 ps at FF; ``shift`` setup +144.6 ps at SS, hold +11.0 ps at FF
   * - ``check-shift-hold``
     - pass
     - Partition +28.9 / +9.4 ps, die +28.9 / +10.2 ps at SS / FF; no scan flop without a clock
   * - ``check-scan-shift``, ``check-scan-shift-hub``
     - pass
     - Both partition chains and all 20 die chains give the pattern after their length (8,422 cycles for the longest), and no bank word changed
   * - ``check-xcheck``
     - pass
     - 800 cycles, no control output unknown after reset
   * - ``check-scan-bank``
     - pass
     - 8 x 2,048 bank words unchanged by shifting
   * - ``check-wells``
     - pass
     - Every one of the partition's 240 n-wells and the top's 5,503 own n-wells holds a tap

The clock miss is new on the top of d67aa99, whose scan pins moved into the stack gaps. The north partition pins arrive 11.6 ps later than on the top of ea4b61c, and the south ones 1 to 2 ps earlier. It stands on the pending list as ``clocks_partition_pins``, with the fix for the next layout.

Hand-off
--------

``make handoff THREADS=2`` ran in the same clone after ``make signoff`` and ended with exit 0 in about 3 minutes. Its list names the commit as a29037f with two tracked files changed, ``runs/signoff.csv`` and ``runs/lane_table.rst``, which the sign-off runs (``--record``) and ``make lane-table`` had written and which this release holds. Its checks::

   handoff: gds top cell                   PASS  top cells ['bb_hub']
   handoff: gds partitions                 PASS  bb_port placed 8 times, 8 wanted
   handoff: gds partition cells            PASS  60326 cells in bb_port, 60326 components in its DEF, 0 empty masters
   handoff: signed off bb_port             PASS  GDS checksum against .../signoff/bb_port/report.json, whose verdict is PASS
   handoff: signed off bb_hub              PASS  GDS checksum against .../signoff/bb_hub/report.json, whose verdict is FAIL

and those of the four constraint files against the same reports. The folder holds the top's merged GDS (sha256 baa18d17...), both levels' LEF abstracts, Liberty views at SS, TT and FF, final netlists (top 536b50dd..., partition 9d939916...), SPEF and the constraints of both modes. The lane table (``runs/lane_table.rst``) and the pin map (``runs/pin_map.rst``) were written from the same build.

Release runs
------------

``signoff run --release`` ran on each level of the clean build, in folders of their own beside ``make signoff``, at low priority.

``bb_port``, as printed::

   SIGNOFF PASS bb_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``bb_hub`` had not ended when this release was written. By then it had passed 21 checks and failed lvs and slack (its open items count as failures under the release bars), power and ir (the APB clock of the workload run, as in the whole run), and drc and levels had not been reported. It ran on the testbench of a29037f, before the fix of b47857d.

Remaining test work of the requirements
---------------------------------------

The reset cases are listed with the run and step that covers each in Testbench for closure and release, Reset tests. Every case exists but one: a single reset from a random start state, which the bench cannot make, because at power-up both reset pins are low together and ``rx_rst_n`` follows ``core_rst_n``. The protocol models' counterexamples are listed in the same record, Protocol counterexamples: five exist as tests, the table write stream was added, and two exist only in part (the held-off lane and the write against lookups, whose exact stimulus and 32-position sweep are not run). ``make model`` was not run for this release.
