Runs
====

Each row is a run that decided something. Slack is at SS (0.63 V, 100 C) with 5% derates and the limits' uncertainty unless the record says otherwise, and hold is at FF. "Working tree" means files that were committed later, unchanged or with the changes that the record names.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Cell counts, ``NUM_HASH`` 2, 3, 4 (synthesis.rst)
     - RTL of commit 377daac
     - Synthesis
     - 0 by the synthesis estimate
     - 
     - not timed
     - 
     - 
     - 26,149 / 31,308 / 34,996 cells
   * - First ``bb_port`` placement (bb_port_place.rst)
     - Working tree before 3dfbfd1
     - Detailed placement
     - -92.4 (transmit lanes, ideal clocks); +39.0 on every other group
     - -782.9
     - -8.0 (``tx_fclk``, a provisional constraint)
     - 
     - 
     - 64.4% of the core
   * - ``bb_hub`` floorplan and placement (bb_hub_floorplan.rst)
     - Working tree before 3dfbfd1
     - Detailed placement, provisional partition view
     - +39.8
     - 0
     - not run
     - 
     - 
     - 2,687 um2, 67.9% of the core
   * - Landing checks on a clean clone
     - Commit 28fb209
     - Global placement, equivalence, early sign-off of both levels, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 65.0% of the core
   * - ``make placed-bb_port`` on that clone
     - Commit 28fb209
     - Detailed placement
     - -89.5 (transmit lanes, ideal clocks); ``core_clk`` +39.5, ``rx_fclk`` +96.9
     - -774.3
     - +20.4
     - 
     - 
     - 
   * - ``bb_port`` clock tree, routing and views (bb_port_route.rst)
     - Working tree after 5e597ee, provisional flow constraints
     - GDS, views
     - +5.5
     - 0
     - -33.0 at SS, -19.4 at FF (``tx_fclk``, the provisional constraint only)
     - 0
     - 0
     - 6,657 um2, 81% of the core
   * - ``bb_port`` rebuilt, whole sign-off (signoff.rst)
     - Commit 0aa6c56
     - GDS, sign-off: ir and record fail
     - +2.0 (sign-off, every mode and corner)
     - 0
     - +5.4
     - 0
     - 0 router violations, DRC pass
     - 6,584 um2, 80.5% of the core
   * - ``bb_hub`` rebuilt from placement, whole sign-off (signoff.rst)
     - Commit 0aa6c56
     - GDS, sign-off: structure, crossings, lvs, slack, ir and gatesim fail
     - -41.0 (transmit lanes at the die pins)
     - 
     - -28.2 at SS (transmit lanes)
     - 
     - 
     - 
   * - ``bb_port`` trial ``exp/port_v2``, whole sign-off (closure.rst)
     - Working tree before 72284df: 10 ps hold margin, M5 straps at 5.4 um
     - GDS, sign-off: every check but record passes
     - +5.5 (flow report, before the SPEF fix)
     - 0
     - +1.5 (flow report)
     - 0
     - 0 router violations, DRC pass
     - 69.7% of the core after global route
   * - ``bb_hub`` trials ``exp/hub_v4b`` and ``exp/hub_v4`` (closure.rst)
     - Working tree before 2839308
     - GDS
     - ``core_clk`` -122.8 at global route without SLVT; +38.7 after routing with SLVT and a 20 ps margin
     - 
     - 
     - 
     - 
     - 
   * - Both levels rebuilt, whole sign-off of each (closure.rst)
     - Commit e3e71a8
     - GDS, sign-off: ``bb_port`` passes every check; ``bb_hub`` open on the ``tool:`` items and levels
     - partition +3.3; top met but for the transmit lanes at the die pins, -32.1 by the partition's views and +3.8 flat
     - 0
     - partition +6.5; top transmit lanes -29.3 by the views and +6.9 flat
     - 0
     - DRC pass at both levels
     - partition 69.2% of the core
   * - Clock tree trials, SLVT repeaters and LVT gates (closure.rst, Clock trees)
     - Netlist of 2e62006, working tree before ea4b61c
     - GDS of both levels, ``make check-clocks`` and flat timing
     - flat +45.0 (third trial); -30.5 in the second
     - 
     - flat +10.2
     - 
     - 
     - die skew 115.6 and 69.3 ps
   * - Both levels rebuilt, whole sign-off of each and ``make checks`` (closure.rst, own_checks.rst)
     - Commits ea4b61c and 8f0db86
     - GDS, sign-off: ``bb_port`` SIGNOFF PASS; ``bb_hub`` not finished (slack open on the lanes by the views and two shift chain heads)
     - partition +4.6; flat die +45.0; transmit lanes flat +6.3
     - 0
     - partition +7.1; flat die +10.2
     - 0
     - DRC pass in the partition; the top's drc not reached
     - partition 68.9% of the core
   * - Top rebuilt with each partition's scan pins beside it (handoff_closure.rst, Die scan pins)
     - Commit d67aa99
     - GDS, sign-off slack group
     - ``shift`` +227.8 at SS (chain heads +771.3, were -81.9); ``func`` transmit lanes -19.1 by the views
     - 
     - ``shift`` +15.3 at FF; transmit lanes -18.3 by the views at SS
     - 
     - 
     - 
   * - Transmit lane trials A, B and C, partition layouts with the tree taken out of the lane arcs (handoff_closure.rst)
     - Netlist of ea4b61c, top of d67aa99
     - GDS of the partition, views, top's sign-off slack group
     - lanes by the views: A -0.08, B -1.4, C +1.0 at SS; partition alone -27.5, -53.6 and -1.6
     - 
     - lanes by the views: A -0.7, B -2.6, C +4.7 at SS; ``shift`` output hold at FF A -1.9, C -4.7
     - 
     - 
     - 
   * - ECO stage on both levels (eco.rst)
     - Layouts of ea4b61c, then d67aa99
     - ECO and final stage
     - partition unchanged; old top's chain heads -65.6 to +23.3 by the stage, +3.8 by sign-off; top of d67aa99 unchanged
     - 
     - partition unchanged
     - 
     - 0 router violations
     - 
   * - Bench after the survivor tests and the cheaper model (bench.rst)
     - Commit a29037f
     - Sign-off bench, mutants and coverage of both levels
     - 
     - 
     - 
     - 
     - 
     - bench 24.0 s of CPU at the top; mutants top 29 of 30 and 19 of 20, partition 26 of 30 and 20 of 20
   * - Clean build of ``make signoff``, then ``make handoff`` (release.rst)
     - Clean clone of commit a29037f, empty build folder
     - GDS, whole sign-off of both levels, own checks, hand-off folder: ``bb_port`` SIGNOFF PASS; ``bb_hub`` SIGNOFF FAIL on power and ir (workload APB clock), open on the ``tool:`` rows; own checks pass but check-clocks
     - partition +4.6; top +55.4 but for the transmit lanes (-19.1 by the views); flat die +50.2; lanes flat +6.2
     - 
     - partition +7.1; top +15.3 at FF; flat die +10.2
     - 0
     - DRC pass at both levels
     - partition 62.3% by the synthesized cells, 68.9% routed; die 8,595 um2
   * - Top power, ir and bench again after the workload APB fix (release.rst)
     - Commit b47857d, layouts of the clean build
     - Sign-off bench, power and ir of ``bb_hub``
     - 
     - 
     - 
     - 
     - 
     - power and ir pass; 62.7 mW and 1.11% / 1.28% drop without the partitions' power
   * - North trunk taps to SLVT in the top's ECO stage (eco.rst)
     - Commit 3d499f2, layouts of the main build
     - ECO stage and final top, ``make check-clocks``, sign-off slack of ``bb_hub``
     - top +55.4 but for the transmit lanes (-19.1 by the views)
     -
     - top +15.3 at FF
     -
     -
     - die pin to partition pins 236.0 to 245.8 ps at SS (251.2 to 252.0 before), die skew 75.9 ps
   * - Aligned run with the write sweep (bench.rst, Mutant 24)
     - Commit 6b2eb0e
     - Sign-off bench and mutants of ``bb_port``
     -
     -
     -
     -
     -
     - bench 18.1 s of CPU; mutants 27 of 30 and 20 of 20, mutant 24 caught
   * - Clean build of ``make signoff``, then ``make handoff`` and the release runs (release.rst)
     - Clean clone of commit 8394883, empty build folder
     - GDS, whole sign-off of both levels, own checks, hand-off folder: ``bb_port`` SIGNOFF PASS; ``bb_hub`` SIGNOFF OPEN on the ``tool:`` rows; every own check passes
     - partition +4.6; top +55.4 but for the transmit lanes (-19.1 by the views); flat die +50.1; lanes flat +6.2
     -
     - partition +7.1; top +15.3 at FF; flat die +10.2
     - 0
     - DRC pass at both levels
     - partition 62.3% by the synthesized cells, 68.9% routed; die 8,595 um2; top 130.8 mW, drop 1.77% / 1.73% (estimates)
   * - Release 1.1: clean build of ``make signoff`` with the ECO, then ``make handoff`` and the release runs (release.rst, eco_corrected.rst)
     - Clean clone of commit 62488b6, empty build folder
     - 1.0 and the ECO to GDS, whole sign-off of ``bb_port_eco`` and ``bb_hub_eco``, ``make eco-checks``, hand-off folder: ``bb_port_eco`` SIGNOFF PASS; ``bb_hub_eco`` SIGNOFF OPEN on the ``tool:`` rows; all 12 own checks pass
     - partition +4.6 (new counter +33.9); top +55.4 but for the transmit lanes (-19.1 by the views); flat die lanes +13.2 at FF
     -
     - partition +7.1; top +15.3 at FF outside the lanes (+7.7 at the lanes); flat die +10.2
     - 0
     - DRC pass at both levels
     - partition 62.5% by the synthesized cells, 69.7% routed, 8.57 mW; top 131.3 mW, drop 1.78% / 1.74% (estimates); frozen: 227 cells added, 332 nets rerouted
   * - Review finding 1: lookup lane monitor and mutant proofs (bench.rst, Review finding 1 of release 1.0)
     - Working tree, committed as 9284f53 to 228a344
     - ``make sim-lookup``, ``make sim-lookup-variants``, ``make proof-mutants``, ``make proof-mutants-bad``, ``make eco-sim-lookup``, ``make eco-proof``
     -
     -
     -
     -
     -
     - monitor: 10 of 10 runs pass on each release, 3 broken lanes fail, top mutant 0 passes all 10; partition mutants 14 and 20 proved, both bad inputs fail
   * - Power and area of release 1.1 by kind and unit (power_area_1_1.rst)
     - Sign-off runs and synthesized partition netlist of the clean build of 62488b6, scripts of dd9244a
     - ``make power-breakdown`` on both sign-off runs, an STA session of its own on their inputs, ``make area-breakdown``
     -
     -
     -
     -
     -
     - partition 8.566 mW, 94.7% of it in ungated flops' clock pins and the clock tree; top 131.260 mW; partition 5,109.3 um2 synthesized, 61.8% of it flops
   * - Landing checks side by side (landing_checks.rst)
     - Clean clone of commit 89192a9, empty ``HOME``
     - ``.ci/run``: 11 parts pass, 2,630 s (7,798 s one after another at c851cd3)
     -
     -
     -
     -
     -
     -
   * - Release 1.2 layouts (release_1_2_layout.rst)
     - Sources of 9ada76b, built stage by stage in the working build folder
     - Partition and top to GDS; top clock gate trials at the clock tree stage
     - partition +3.4, top lanes -24.3 (tool: row), top registers +20.0 flat
     - partition 0, top lanes -1,549
     - partition +8.7, top lanes -19.7 (tool: row)
     - 0
     - 0
     - partition 8,092.9 um2 die, 4,779.1 um2 synthesized; die 261.522 x 535.950 um
   * - Release 1.2 sign-off runs (release.rst, Release 1.2)
     - Layouts of 9ada76b
     - ``signoff run --record`` of both levels, ``--release`` of the partition, ``make checks``, ``make check-power-targets``
     -
     -
     -
     -
     -
     - partition SIGNOFF PASS, 2.17 mW; top FAIL on ir (a bump file of the larger die) and open on the two tool: rows; with the bump file made again, power and ir pass alone (drop 1.01% and 1.30%); die 60.01 mW
   * - Power and drop on the sustained traffic (power_window.rst)
     - Partition layout of 0fe87e4, then layouts of 9e29ebf, built stage by stage in a build folder that started empty
     - ``signoff --only power,ir`` of the partition with and without the window; partition grid with an M5 pair at each core edge; ``signoff run --record`` of both levels, ``make checks``, ``make check-power-targets``
     - partition +4.2, top lanes -23.1 (tool: row), top registers +24.8, flat +10.4
     - 
     - partition +9.0, top lanes -20.2 (tool: row), top +15.7 at FF
     - partition 0; top 120 tracks at global route, detailed route clean
     - 0
     - window 6,300 to 7,150 ns: old grid 4.30 mW and VSS drop 0.53% (share 0.5%); new grid partition SIGNOFF PASS, 4.28 mW, drop 0.34% / 0.35%; top OPEN on the two tool: rows only, die 89.74 mW, drop 1.27% / 1.16%

The transmit lanes miss with ideal clocks because the forwarded clock's edge then leaves out the divider flop and its buffer, while the lanes count their launch flops' full output chain. They are judged from the clock tree on, where the routed partition meets them at both corners.
