Release 1.1 ECO: corrected word count
=====================================

Release 1.1 adds the read-only register ``CORRECTED`` (port offset 0x054) to every port, as a functional ECO on the routed partition of release 1.0. The RTL of 1.0 stays in ``rtl/``. The change stands as patches in ``eco/corrected/``, which ``make eco-tree`` applies to a copy of the tree in ``build/eco/tree`` (Specification, Release 1.1). The top's own database is not touched. It is merged again with the changed partition and read with the partition's new views.

What the stage does
-------------------

``make eco-synth`` synthesizes the patched partition, which the ECO's final netlist is proved against, and the added unit ``bb_corrected`` alone. The layout stage (``make eco-layout-bb_port``, ``eco/corrected/layout.tcl``) reads the released ``6_final.odb`` and adds the unit's cells under ``u_regs/u_corrected``, as the unit's synthesis gives them (``scripts/eco_unit.py`` turns its netlist into lists). It joins each input to the released register named in ``eco/corrected/settings.tcl``, by the nearest net of that register's buffer tree that carries its value. Where none does, it adds an inverter on the nearest complement, since ASAP7's scan flop has only an inverted output. The unit goes between each ``u_regs/cfg_rdata`` register's D net and its D pin. Each new cell starts at the mean place of what it joins, and only the new cells are legalised, with every released cell locked. The 35 new flops take the nearest ungated ``core_clk`` leaves, at most six on a leaf, become scan flops and join chain 0 ahead of the nearest rising-edge flop of that chain. The nets whose pins changed are routed incrementally, globally and in detail, fill is placed again, and the wiring is checked for violations and opens.

The released repair stage (``flow/common/eco.tcl``, unchanged) then reads the changed database, extracts it and repairs what misses. The flow's final stage extracts again and writes the final database, DEF, netlist and GDS, and ``make eco-views-bb_port`` writes the abstract and one timing view a corner, each in a session of its own. ``make eco-final-bb_hub`` copies the released top's fill-stage database into its own folder and runs only the top's final stage there, with the changed partition's views and GDS. ``make eco-equiv-bb_port`` proves the final netlist equal to the patched RTL.

Runs
----

The figures come from the clean build of commit 35fbd46 (``make signoff`` on a clean clone in an empty build folder, 09:14 to 11:05 UTC). Its partition and top databases of release 1.0 equal byte for byte those of the working checkout, which are those of release 1.0, and so do the databases of the ECO. The clean build of release 1.1 at commit 62488b6 (run record Release 1.1) made the same final DEF, netlist and SPEF of both releases, by checksum; its GDS files differ from those of 35fbd46 only in the date fields of their library and structure records, and its stage printed the lines below unchanged. The first trial of the stage synthesized the unit for the core's 1000 ps. Its counter then missed by 231.1 ps after routing (``count[31]``, a 24-cell carry chain, with the launching flop 26 ps later on its leaf than the capturing one), and the repair stage left +1.9 ps. The unit is now synthesized for 750 ps (``eco/corrected/unit.sdc``), for 5 more cells. The routed change then missed by 25.9 ps at ``count[15]``, and the repair stage resized 8 of the unit's cells to LVT and met timing.

.. code-block:: text

   ECO: unit of 213 cells, 35 flops, under u_regs/u_corrected
   ECO: 14 inverters added for inputs that no released net carries
   ECO: 35 flops on 8 leaves of core_clk, at most 6 a leaf
   ECO: 35 scan flops inserted ahead of u_frame/frame\[84\]$_SDFFE_PP0P_ in the core_clk chain
   ECO: 227 cells added, 302 nets to route
   ECO: routing violations 0, every net routed: yes
   changed  setup slow worst   -25.9 ps at u_regs/u_corrected/count[15]$_SDFF_PP0_/D
   ECO: 0 cells added, 8 resized, 0 removed, 0 moved by repair
   after  setup slow worst      4.9 ps, failing ends 0

.. list-table:: Frozen figures of the partition (sign-off frozen check against the released DEF) and their bounds
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
     - Basis of the bound
   * - ``cells_added``
     - 227
     - 300
     - The unit's 213 cells, an inverter for each of its 32 register inputs, and 55 for repair buffers, about one for every four new cells
   * - ``cells_removed``
     - 0
     - 0
     - The change removes nothing
   * - ``cells_resized``
     - 0 (the 8 resized cells are new)
     - 60
     - Repair of released cells on the paths that the unit joins, up to a quarter of the unit's cells
   * - ``cells_moved``
     - 0
     - 0
     - Every released cell is locked while the new ones are legalised
   * - ``nets_rerouted``
     - 332
     - 500
     - 245 nets of new cells, 135 released nets that gain or lose a pin (32 register nets, 32 read data nets, 35 clock leaves, 35 scan enable nets, one chain net), and two for each of 60 resized cells

The frozen check keeps the partition's ports, pins, pin order, outline and placement (no released cell moved or removed), and passed. At the top it keeps the ports, netlist and clock tree against the released top netlist, with no cell added, removed or resized. The sign-off command refuses a start layout equal to the final one, which the top's DEF is, so the placement, pins, outline and wires of the top are held by ``check-top-unchanged`` in ``make eco-checks``, which found the two DEFs equal (1,337,746 lines) and was seen to fail on a copy with one changed line.

.. list-table:: Partition timing, sign-off slack check, worst of each mode and corner (ps)
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - ``func`` setup SS / TT / FF
     - +4.6 / +7.7 / +9.6
     - +4.6 / +7.7 / +9.6
   * - ``func`` hold SS / TT / FF
     - +7.1 / +15.8 / +9.8
     - +7.1 / +15.8 / +9.8
   * - ``shift`` setup SS / TT / FF
     - +674.6 / +786.4 / +844.6
     - +674.6 / +786.4 / +844.6
   * - ``shift`` hold SS / TT / FF
     - +27.8 / +17.7 / +9.8
     - +28.1 / +17.9 / +9.8

The worst paths of both releases are the transmit lanes. The 1.0 column is the sign-off slack check of ``signoff/bb_port.toml`` on the same release 1.0 layout. The partition's cells went from 26,149 to 26,244 in synthesis and its registers from 8,629 to 8,664, its routed utilization from 68.9% to 69.7%, and its power in the workload run from 8.51 to 8.57 mW.

What it could not keep
----------------------

* The unit's flops sit on eight existing leaves. Their clock arrives up to 26 ps apart, which the counter's path pays for, and the clock tree of the partition is no longer the one of release 1.0 (the frozen table of the partition does not keep it).
* The repair stage changed eight of the unit's cells from RVT to LVT. No released cell changed size.
* The first try at 1000 ps left +1.9 ps after repair and is not what ships.
