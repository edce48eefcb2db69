ECO stage on the routed levels
==============================

Each level now passes through an ECO stage between detailed routing and the final stage. You run it with ``make eco-bb_port`` or ``make eco-bb_hub``, and ``final-bb_port`` and ``final-bb_hub`` depend on it, so ``make signoff`` runs it at both levels. The stage reads the routed database (``5_route.odb``) with the slow and fast libraries loaded together, reads the level's constraints against the built tree, extracts the wires once and reads them at both corners. It then counts five classes of miss: setup and hold ends under 0 at each corner, max slew, max capacitance and antennas.

With no miss the stage copies ``5_route.odb`` and its SDC to ``6_1_fill.odb`` and ``6_1_fill.sdc``, which is what the flow's own fill step writes when fill is off, and says so. The final stage then writes the same ``6_final`` files as a build without the stage.

With a miss it repairs only the classes that miss, with the flow's margins (setup 10 ps in the partition and 20 ps at the top, hold 10 ps at both). The clock trees, every cell held against repair (the transmit chains and edge buffers) and the macros are kept out of it, and the stage stops with an error if any of them changed. New and resized cells are legalised around the others, which are locked. The wires of every net whose pins changed, moved or took a new cell are removed, and those nets are routed again incrementally, globally and then in detail. Antennas are repaired with a ratio margin of 30, and fill is placed again. The stage then checks the wiring (``drt::check_drc`` and ``design_is_routed``), extracts again and reports the same five classes. A routing violation, an open net or an antenna miss stops it, and no ``6_1_fill.odb`` is written, so the final stage can't fall back to the routed database. ``reports/.../6_0_eco.rpt`` holds the figures and the first 50 changed cells of a run.

At the top the checks at the transmit die pins are left out of the stage by a false path (``flow/bb_hub/eco.tcl``). Their edge buffers can't be repaired, and the flat timing check judges the lanes. The repairs run with cell moves turned off (``tools/pnr.mk``), so that cells which keep their size stay where they are.

Runs
----

Every run below used ``THREADS=4`` on a copy of the build that holds the layouts of commit ea4b61c, the routed partition and top, with ``make BUILD=<copy> THREADS=4 final-bb_port`` and ``final-bb_hub``. File times in the copy were set in build order after the copy, so that make took the copied stages as current and reran none of them. The top's constraints read by the stage equal those of commit d67aa99, which adds the bound on the receive chains' heads (section "Bound the receive chains' heads at the half period" of ``constraints/bb_hub.sdc``). The top layout in the copy predates that commit, which also moves the partitions' scan pins, so a top rebuilt from it passes through the stage again and its figures will differ.

.. list-table:: ECO figures by level, flow's extraction, both corners in one session
   :header-rows: 1

   * - Level
     - Check
     - Before
     - After
   * - ``bb_port``
     - setup SS / FF (ps)
     - +4.9 / +9.7
     - no change
   * - ``bb_port``
     - hold SS / FF (ps)
     - +6.9 / +9.3
     - no change
   * - ``bb_port``
     - slew, capacitance, antenna misses
     - 0, 0, 0
     - no change
   * - ``bb_hub``
     - setup SS (ps)
     - -65.6 at ``u_port5/scan_in[1]``, 2 ends
     - +23.3, 0 ends
   * - ``bb_hub``
     - setup FF, hold SS / FF (ps)
     - +145.8, +45.4 / +14.4
     - +145.8, +45.4 / +14.4
   * - ``bb_hub``
     - slew, capacitance, antenna misses
     - 0, 0, 0
     - 0, 0, 0

Partition
~~~~~~~~~

The partition showed no miss, and the stage ended in 7 s (``make eco-bb_port`` took about 40 s, most of it in the timing reports of the earlier stages, which it reruns). Its ``6_1_fill.odb`` is byte for byte ``5_route.odb``. The final DEF, netlist and SPEF written after it are byte for byte those of the build without the stage, and the GDS differs only in the date fields of its library and structure records (4,739,542 other records compared equal).

The fast hold figure reads 9.3 ps here and 10.2 ps in the flow's final report, which loads one corner a session. With both corners in one session the divided transmit clock takes some of the slow corner's latency, as ``runs/bb_port_route.rst`` describes, so the stage is slightly pessimistic on those ends.

Top
~~~

The top's two misses are the receive chain heads that the sign-off run of ea4b61c failed in ``shift`` at SS (``scan_in[11]`` to ``u_port5/scan_in[1]``, -81.9 ps, and ``scan_in[1]`` to ``u_port0/scan_in[1]``). Under the new bound in the constraints the stage saw them at -65.6 ps. Setup repair resized five repeaters on those two routes (the first two on the route to ``u_port0``, the other three on the route to ``u_port5``) and added no cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - ``load_slew19074``
     - ``BUFx5_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - ``load_slew19075``
     - ``BUFx8_ASAP7_75t_R``
     - ``BUFx6f_ASAP7_75t_L``
   * - ``rebuffer25187``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx12f_ASAP7_75t_SL``
   * - ``rebuffer25190``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_L``
   * - ``rebuffer25191``
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx6f_ASAP7_75t_SL``

Eight nets were routed again, with 0 routing violations and 0 antenna misses, and no cell moved. The stage took 43 to 63 s and ``final-bb_hub`` about 3 minutes. The final netlist differs from the build without the stage in these five cells alone. ``final-bb_hub`` still ends with exit 2 on the flow's derated clock budget report, as it did before, and writes the GDS.

The sign-off command's slack group was then run on the new top (``signoff run signoff/bb_hub.toml --only slack -j 4``, 677 s, SIGNOFF PARTIAL). Setup in ``shift`` now passes at every corner:

.. list-table::
   :header-rows: 1

   * - Item
     - ea4b61c
     - After the ECO
   * - ``setup/shift/SS``, worst
     - -81.9 ps, 2 ends
     - +3.8 ps (``scan_in[1]`` to ``u_port0/scan_in[1]``)
   * - ``scan_in[11]`` to ``u_port5/scan_in[1]`` at SS
     - -81.9 ps
     - +49.6 ps
   * - ``hold/shift/SS``
     - met
     - +44.9 ps

The five items that still fail in that run are the transmit lanes at the die pins (``output_setup`` and ``output_hold`` of ``func``), -19.1 ps at worst, which stand on the pending list as the command's limit. On this layout nothing fails under the pending row ``bb_hub:slack:setup/shift/SS``. Note that the worst shift head passes sign-off by 3.8 ps, where the stage read 23.3 ps, so the flow's reading of these heads is about 20 ps optimistic.

Repair trial
------------

To see a repair with many new cells, a scratch copy of the partition was run with core_clk's hold uncertainty raised from 8 to 20 ps in a copy of its constraints, passed as ``BB_PORT_SDC``. Nothing else was changed.

.. code-block:: text

   before hold  fast worst     -2.7 ps at u_regs/request_addr[6]$_DFFE_PP_/D, failing ends 58
   ECO: 4158 cells added, 158 resized, 0 removed, 6 moved by repair
   ECO: 8644 nets rerouted
   ECO: routing violations 0, every net routed: yes
   after  hold  fast worst      9.9 ps, failing ends 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold at FF, worst (ps)
     - -2.7, 58 ends
     - +9.9, 0 ends
   * - Hold at SS, worst (ps)
     - +6.9
     - +6.8
   * - Setup at SS / FF, worst (ps)
     - +4.9 / +9.7
     - +4.9 / +9.7
   * - Cell area (um2), utilization
     - 5,670, 69%
     - 5,992, 73%
   * - Router violations by iteration
     -
     - 177, 27, 1, 0
   * - Antenna misses
     - 0
     - 0

Hold repair aimed at the 10 ps margin, so it took on the 3,786 ends under it, not only the 58 under 0, and added 3,675 ``BUFx2_ASAP7_75t_R`` and 483 ``BUFx4_ASAP7_75t_R``. Six cells that kept their size were moved by the hold repair even with cell moves off, and their nets were routed again. The stage took 18 s. The final stage then ran on its result, and the final database, read in a separate session, had 0 antenna violations and 0 DRC violations by ``drt::check_drc``. The flow's own final report of that copy read hold +9.9 ps at FF and +6.8 ps at SS.

The stage was also seen to fail. With the detailed router replaced by a stub through a settings file, the wiring check found open nets and the stage stopped with FLW-0060, leaving no ``6_1_fill.odb``. The count of routing violations was checked on a copy of the trial's database with 20 cells shifted by 0.216 um, where the stage's rule counted the 215 violations that ``drt::check_drc`` reported.

North trunk taps
----------------

With the partitions' scan pins in the stack gaps (d67aa99), own check ``make check-clocks`` read 251.2 to 252.0 ps at SS from the die's ``core_clk`` pin to the clock pins of partitions 0, 1, 4 and 5, against the 250 ps budget, while the south partitions read 236.0 to 238.2 ps. The routed trunk shows the cause. Every south trunk net runs on M7, but the north mid-height net has 41.2 um of its 146.4 um on M5 and the north sub-root net 14.5 um, because the router found the M7 tracks at the die centre taken between 277 and 318 um. The north sub-root input then arrives 2.8 ps after the south one and its taps 5.5 to 7.5 ps after the south taps, and the slower edge costs a few more ps in the tap nets.

The top's ECO settings (``flow/bb_hub/eco.tcl``) now swap the two north taps, ``clk_tap_0`` and ``clk_tap_1``, to ``BUFx16f_ASAP7_75t_SL``, the same footprint, on the routed database. No wire changes, so nothing is routed again, and the stage writes its database whenever its settings edited it, even with no timing miss::

   ECO settings: 2 trunk taps to SLVT
   ECO: no miss after 2 edits of the settings, 24 s

The sub-root and mid-height buffers stay LVT. They also drive the north half's own registers, whose ``u_logmerge`` stages of port 5 are the die's earliest sinks (354.9 ps at SS), so speeding them up would widen the die skew, which the banks' clock pins (up to 430.8 ps) close at the other end.

.. list-table:: ``make check-clocks`` at SS on the top of 3d499f2, THREADS=4 and 6 as ``make signoff`` pins them
   :header-rows: 1

   * - Figure
     - Before the swap
     - After the swap
   * - Die pin to partitions 0, 1, 4, 5
     - 251.2 to 252.0 ps, FAIL
     - 245.2 to 245.8 ps
   * - Die pin to partitions 2, 3, 6, 7
     - 236.0 to 238.2 ps
     - unchanged
   * - Eight partition pins within
     - 16.0 ps
     - 9.8 ps
   * - Die skew
     - 76.0 ps
     - 75.9 ps

``signoff run signoff/bb_hub.toml --only slack`` on the swapped top gave the same worst ``func`` figures as before, setup +55.4 ps at SS and hold +15.3 ps at FF, both on ``u_logmerge`` paths, and the same transmit lane rows at the die pins (-19.1 and -18.3 ps at SS).

Note that the top's synthesis is not the same at every thread count. A top synthesized with ``THREADS=4`` instead of the 6 that ``make signoff`` pins gave another layout, whose die skew read 124.7 ps. Build the top's stages with the thread counts that ``make signoff`` uses.

Not checked
-----------

No whole sign-off run was made on either level after the stage. The partition's layout is unchanged, and the top was judged by the slack group alone. The antenna repair and the guard against changes to held cells (FLW-0061) never acted in these runs. The stage's own hold figures carry the multi-corner pessimism noted above, and its setup figures at the receive chain heads are about 20 ps more optimistic than sign-off's.
