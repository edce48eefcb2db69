Own checks
==========

The own checks measure what sign-off does not: clock insertion and skew from the die pin, the lane skew of the sixteen board links, utilization, channel widths and the SLVT share, flat timing across the hierarchy, shift hold with the test pins free, a scan shift through every chain, and unknown control outputs after reset. ``make checks`` runs them all, goes on past a failure and prints one line for each target with the checks that failed. Each target also runs alone, and each session writes its log to ``build/checks/``.

Every script prints what it read and its figures against the limit as it goes, and exits with 1 on a miss. A timing session reads one corner's libraries only. An input that is missing, a report line that it cannot parse, or a corner name it does not know ends the script with a ``check input FAIL`` line and exit 1.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Limits
   * - ``check-clocks``
     - ``scripts/clock_report.tcl``
     - Partition alone, then the die flat, each corner in its own session
     - Die insertion 600 ps, die skew 90 ps, die pin to each partition pin 250 ps and the eight pins within 30 ps, partition pin to flop 200 ps with 50 ps skew, 1.05 x ``tx_fclk`` path 700 ps, ``rx_fclk`` insertion 250 ps
   * - ``check-lanes``
     - ``scripts/lane_skew.tcl``
     - The die flat once the top is routed, otherwise the partition alone
     - Receive data minus clock -80 to +120 ps, transmit switching within 50 ps of the forwarded edge
   * - ``check-floorplan-figures``
     - ``scripts/floorplan_figures.tcl``
     - Final DEF of each level
     - Partition utilization 62% (60 to 66% accepted), channels 10 um, SLVT 25% of the cells
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - The die flat in ``func`` and ``shift`` at SS and FF
     - Setup and hold slack between registers at least 0 in every clock group
   * - ``check-shift-hold``
     - ``scripts/shift_hold.tcl``
     - Shift constraints with ``scan_en`` and ``test_mode`` free, at SS and FF
     - Hold slack at least 0 (the partition on every path, the die between registers), every scan flop clocked
   * - ``check-scan-shift``
     - ``scripts/scan_shift.py``, ``tb/bb_scan_shift_tb.sv``
     - The partition's stitched netlist, in Verilator
     - Each chain gives its pattern after exactly its length, with the polarity of its inversions
   * - ``check-scan-bank``
     - ``tb/bb_scan_bank_tb.sv``
     - Hub RTL with ``test_mode`` and ``scan_en`` at 1, in the four-state simulator
     - No bank word changes
   * - ``check-xcheck``
     - ``tb/bb_xcheck_tb.sv``
     - Hub RTL, then the hub with the partition's netlist, in the four-state simulator
     - No control output unknown from 30 core cycles after reset, after both resets

The limits are the specification's. Timing figures are the tree's own delays, read with the derates set to 1, and only the ``tx_fclk`` check applies the 5% late derate, as 1.05 x the path. Skew is the latest late arrival minus the earliest early arrival over the sinks. The sinks of ``core_clk`` are every flop and bank clock pin, without clock gates.

The flat die is linked from the top's netlist and the partition netlist, with the top's SPEF and the partition's SPEF under each of ``u_port0`` to ``u_port7``. It is read with ``clock_tree_built`` at 0, so the top's port budgets count from the edge at the die pin. The sign-off constraints count them from the mean arrival of the registers, which the timer works out for every port group over the whole die and which took more than ten minutes before it was stopped. Sign-off checks the port budgets of each level itself.

The lane skew at the top follows each die pin through the edge channel's buffers into the partition's capture flops. Before the top is routed, ``check-lanes`` times the partition alone, whose figures hold for every port in R0 and MY, because the mirrored copy has the same cells and wires. The banks under ``test_mode`` are checked at RTL (``check-scan-bank``), because the top has no stitched chains in its layout yet.

Run on the layouts of commit ea4b61c
------------------------------------

``make checks THREADS=4`` ran in ``build/`` on the layouts built at commit ea4b61c, with the partition's GDS written again at commit 8f0db86 (its layer file; the DEF, netlist and SPEF are unchanged). The build folder had started empty that day. The section after this one records the run on the layouts of commit e3e71a8, and the one after that the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Verdict
   * - ``core_clk`` insertion, die pin to 70,989 flop and bank clock pins
     - 434.7 ps
     - 288.7 ps
     - 600 ps
     - Pass
   * - ``core_clk`` skew over the die
     - 69.3 ps
     - 43.5 ps
     - 90 ps
     - Pass
   * - Late arrivals: partition flops, top registers, bank clock pins
     - 385.6 to 411.1, 386.4 to 414.6, 429.7 to 434.7 ps
     - 260.3 to 280.2, 253.0 to 283.9, 281.4 to 288.7 ps
     - 
     - 
   * - Die pin to each partition pin, and the spread of the eight
     - 237.3 to 242.1 ps, 4.9 ps
     - 165.7 to 169.2 ps, 3.5 ps
     - 250 ps, 30 ps
     - Pass
   * - Partition pin to flop, and skew, in every partition
     - 168.4 to 169.2 ps, 40.2 ps
     - 110.7 to 111.2 ps, 28.6 ps
     - 200 ps, 50 ps
     - Pass
   * - The same on the partition alone
     - 180.7 ps, 31.9 ps
     - 115.8 ps, 22.4 ps
     - 200 ps, 50 ps
     - Pass
   * - 1.05 x (``core_clk`` pin to ``tx_fclk`` pin), worst port (1)
     - 565.6 ps
     - 365.1 ps
     - 700 ps
     - Pass
   * - ``rx_fclk`` insertion, worst port
     - 90.6 ps
     - 53.8 ps
     - 250 ps
     - Pass
   * - Receive data minus clock, 144 capture flops
     - -41.9 to +10.9 ps
     - -28.5 to -0.3 ps
     - -80 to +120 ps
     - Pass
   * - Transmit switching against the forwarded edge, 72 lanes
     - -14.3 to -9.1 ps
     - -7.8 to -5.0 ps
     - within 50 ps
     - Pass
   * - Flat ``func``, worst setup and hold between registers
     - +45.0 ps, +28.9 ps
     - +438.7 ps, +10.2 ps
     - 0
     - Pass
   * - Flat ``func``, transmit lanes against ``tx_fclk``, setup and hold
     - +6.3 ps, +7.3 ps
     - +13.3 ps, +23.8 ps
     - 0
     - Pass
   * - Flat ``shift``, worst setup and hold between registers
     - +141.8 ps, +28.9 ps
     - +568.4 ps, +11.0 ps
     - 0
     - Pass
   * - Partition utilization
     - 68.9% of 8,174.1 um2
     -
     - 62% (60 to 66%)
     - Fail
   * - SLVT share, partition and top
     - 674 of 31,148 (2.2%) and 3,862 of 32,651 (11.8%)
     -
     - 25%
     - Pass
   * - Widest top channel
     - 9.75 um, east of ``u_bank2``
     -
     - 10 um
     - Pass
   * - Shift hold with ``scan_en`` and ``test_mode`` free, partition and die
     - +28.9 ps, +28.9 ps
     - +9.4 ps, +10.2 ps
     - 0
     - Pass
   * - Scan flops without a clock, partition and die
     - 0 of 8,623 and 0 of 72,648
     - 0
     - 0
     - Pass
   * - Scan shift of the partition's two chains
     - both give the pattern after their length
     -
     - their lengths
     - Pass
   * - Scan shift of the die's 20 chains, and bank words changed
     - every chain gives its pattern after its length, 0 of 16,384 words
     -
     - lengths, 0
     - Pass
   * - N-well taps (``check-wells``), unknown control outputs after reset (``check-xcheck``), banks under scan (``check-scan-bank``)
     - 5,503 of the top's own n-wells tapped; the rest pass
     -
     -
     - Pass

Every target ran to its end; ``make checks`` exited 2, on the utilization alone.

Run on the layouts of commit e3e71a8
------------------------------------

``make checks THREADS=3`` ran on the layouts built at commit e3e71a8 (the partition from its netlist, the top from placement), in ``build/`` itself, with the stitched chains of both levels and the die-level scan shift (``check-scan-shift-hub``, which builds the die's netlists with both levels' cells and shifts all 20 chains). Every target ran to its end. The section after this one records the first run, on the layouts of the first pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Verdict
   * - ``core_clk`` insertion, die pin to 70,989 flop and bank clock pins
     - 494.3 ps
     - 314.8 ps
     - 600 ps
     - Pass
   * - ``core_clk`` skew over the die
     - 98.7 ps
     - 55.3 ps
     - 90 ps
     - Fail at SS
   * - Die pin to each partition pin, and the spread of the eight
     - 237.9 to 248.6 ps, 10.7 ps
     - 166.4 to 174.5 ps, 8.0 ps
     - 250 ps, 30 ps
     - Pass
   * - Partition pin to flop, and skew, in every partition
     - 208.5 to 209.8 ps, 51.1 ps
     - 123.9 to 124.6 ps, 31.1 ps
     - 200 ps, 50 ps
     - Fail at SS
   * - The same on the partition alone
     - 221.3 ps, 42.6 ps
     - 128.8 ps, 24.7 ps
     - 200 ps, 50 ps
     - Fail at SS
   * - 1.05 x (``core_clk`` pin to ``tx_fclk`` pin), worst port (1)
     - 618.2 ps
     - 387.0 ps
     - 700 ps
     - Pass
   * - ``rx_fclk`` insertion, worst port
     - 96.3 ps
     - 56.2 ps
     - 250 ps
     - Pass
   * - Receive data minus clock, 144 capture flops
     - -32.7 to -2.6 ps
     - -53.2 to +1.6 ps
     - -80 to +120 ps
     - Pass
   * - Transmit switching against the forwarded edge, 72 lanes
     - -7.5 to -4.2 ps
     - -14.1 to -7.1 ps
     - within 50 ps
     - Pass
   * - Flat ``func``, worst setup and hold between registers
     - +34.7 ps, +28.1 ps
     - +416.5 ps, +8.2 ps
     - 0
     - Pass
   * - Flat ``func``, transmit lanes against ``tx_fclk``, setup and hold
     - +3.8 ps, +6.9 ps
     - +12.6 ps, +24.2 ps
     - 0
     - Pass
   * - Flat ``shift``, worst setup and hold between registers
     - +210.1 ps, +28.1 ps
     - +602.4 ps, +9.5 ps
     - 0
     - Pass
   * - Shift hold with ``scan_en`` and ``test_mode`` free, partition and die
     - +28.1 ps, +28.1 ps
     - +8.2 ps, +8.2 ps
     - 0
     - Pass
   * - Scan flops without a clock, partition and die
     - 0 of 8,623 and 0 of 72,648
     - 0
     - 0
     - Pass
   * - Scan shift of the partition's two chains
     - 8,422 and 200 cycles
     -
     - their lengths
     - Pass
   * - Scan shift of the die's 20 chains, and bank words changed
     - every chain after its length (8,422, 200, 1,191, 1,191, 1,189 and 93 flops), 0 of 16,384 words
     -
     - lengths, 0
     - Pass
   * - Partition utilization
     - 69.2% of 8,174.1 um2
     -
     - 62% (60 to 66%)
     - Fail
   * - SLVT share, partition and top
     - 0 of 31,657 and 3,316 of 33,619 (9.9%)
     -
     - 25%
     - Pass
   * - Widest top channel
     - 9.75 um, east of ``u_bank2``
     -
     - 10 um
     - Pass
   * - N-well taps, the top's own n-wells and the partition's
     - 5,503 of 5,503 and 240 of 240 hold a tap
     -
     - all
     - Pass
   * - Unknown control outputs after reset, RTL and with the partition netlist
     - 0 cycles
     -
     - 0
     - Pass

The top's clock nets now carry names of their own, so the SPEF is read whole and the trunk's wire is in every die figure. The flat lane check was seen to fail on the first layout with matched lane buffers, which put the west ports' buffers on the east edge (-189.1 ps setup and -237.9 ps hold at SS, ``build/checks_bad/``). The wells check was seen to fail on the partition's GDS with its taps left out (240 of 240 n-wells without a tap). The die-level scan shift was seen to fail on copies of the top's netlist made bad on purpose (``build/scan_helper/bad/``): a flop of chain 16 moved to ``apb_clk`` (``chain 16 changes clock``), an SI given a second load (``chain 16 forks into 2 scan inputs``), two SI nets swapped (``chain 16 breaks after 1641 steps``), a scan flop left off every chain (``1 scan flops of the top on no chain``), and, in a full run, ``test_mode`` held at 0 behind its pin buffer with one SE of chain 16 tied low, where chain 16 lost its pattern, the other 19 passed and shifting changed 808 to 861 words of every bank.

Data of the first run
---------------------

The layouts were copied to ``build/checks/snap/`` before the checks, because both flows were being run again meanwhile. The partition is the routed ``6_final`` of ``bb_port``, and the top is the routed ``6_final`` of ``bb_hub``, each with its netlist, SPEF and DEF. ``make checks`` was given them as ``CHECK_PORT_NETLIST``, ``CHECK_PORT_SPEF``, ``CHECK_PORT_DEF``, ``CHECK_HUB_NETLIST``, ``CHECK_HUB_SPEF``, ``CHECK_HUB_DEF`` and ``PORT_LEF``. A partition session of the timer took about 30 s, a flat session of the die 3 to 4 minutes, the scan shift 4.5 minutes (most of it the build) and each four-state run a few seconds.

Results
-------

Figures are from the flat die unless the row names the partition alone. The die figures rest on a top SPEF that the timer could read only in part (see the first row), so they are short of the wire on the top's clock trunk.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Verdict
   * - Top SPEF annotation
     - 19 drivers partly annotated
     - 19
     - 0
     - Fail
   * - ``core_clk`` insertion, die pin to 70,989 flop and bank clock pins
     - 354.1 ps
     - 217.3 ps
     - 600 ps
     - Pass
   * - ``core_clk`` skew over the die
     - 96.4 ps
     - 61.9 ps
     - 90 ps
     - Fail at SS
   * - Die pin to each partition pin, and the spread of the eight
     - 104.6 ps, 0.0 ps
     - 62.2 ps, 0.0 ps
     - 250 ps, 30 ps
     - Pass
   * - Partition pin to flop, and skew, in every partition
     - 193.3 ps, 40.2 ps
     - 117.0 ps, 23.8 ps
     - 200 ps, 50 ps
     - Pass
   * - The same on the partition alone, driven by the constraints' BUFx4
     - 215.8 ps, 36.9 ps
     - 128.0 ps, 22.2 ps
     - 200 ps, 50 ps
     - Fail at SS
   * - 1.05 x (``core_clk`` pin to ``tx_fclk`` pin), worst port (3)
     - 493.0 ps
     - 280.6 ps
     - 700 ps
     - Pass
   * - ``rx_fclk`` insertion, worst port
     - 91.1 ps
     - 54.4 ps
     - 250 ps
     - Pass
   * - Receive data minus clock, 144 capture flops
     - -44.8 to +1.0 ps
     - -29.5 to -5.4 ps
     - -80 to +120 ps
     - Pass
   * - Transmit switching against the forwarded edge, 72 lanes on both edges
     - -51.8 to -27.4 ps
     - -23.2 to -12.4 ps
     - within 50 ps
     - Fail at SS
   * - Partition utilization
     - 69.0%
     -
     - 62% (60 to 66%)
     - Fail
   * - SLVT share, partition and top
     - 0 of 31,335 and 0 of 31,534
     -
     - 25%
     - Pass
   * - Widest top channel
     - 9.75 um, east of ``u_bank2``
     -
     - 10 um
     - Pass
   * - Flat ``func``, worst setup and hold between registers
     - -141.5 ps, -118.4 ps
     - +394.2 ps, -92.9 ps
     - 0
     - Fail
   * - Flat ``shift``, worst setup and hold between registers
     - +784.6 ps, -118.4 ps
     - +902.3 ps, -92.9 ps
     - 0
     - Fail
   * - Shift hold, partition alone, every path
     - -0.1 ps
     - -9.3 ps
     - 0
     - Fail
   * - Shift hold, flat die, between registers
     - -118.4 ps
     - -92.9 ps
     - 0
     - Fail
   * - Scan flops without a clock, partition and die
     - 0 of 8,623 and 0 of 68,984
     - 0
     - 0
     - Pass
   * - Scan shift, chain 0 (``core_clk``, 8,422 flops) and chain 1 (``rx_fclk``, 201 flops, head on the falling edge)
     - 8,422 cycles not inverted, 200 cycles inverted
     -
     - 8,422 and 200
     - Pass
   * - Bank words changed by 2,000 shift cycles with ``test_mode`` at 1
     - 0 of 16,384
     -
     - 0
     - Pass
   * - Cycles with an unknown control output after reset, hub RTL and hub with the partition netlist
     - 0 of 800, 0 of 800
     -
     - 0
     - Pass

These lines come from the logs:

.. code-block:: text

   Warning 1652: build/checks/snap/bb_hub/6_final.spef line 2991562, pin clk_north_subroot:37 not found.
   check die_skew                     FAIL  96.4 ps over every flop and bank clock pin, limit 90 ps
   3    tx_d[24]     rise     417.8    469.5    -51.8
   u_port7/u_rx_reset/meta_n[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 2079.5 2221.0 -141.5 (VIOLATED)
   u_port6/u_elastic/u_write_pointer_sync/stage[0][3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  311.3  192.9 -118.4 (VIOLATED)
   u_rx_phy/rise_data[0]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)   69.3   60.0   -9.3 (VIOLATED)
   u_hash_cfg/g_network[4].g_word[8].word[6]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  140.9  138.8   -2.1 (VIOLATED)

The top's SPEF names the internal nodes of its clock nets after the net (``clk_mid:37``), and an instance of the same name exists for each of them (``clk_mid``, ``clk_trunk_1``, the sub-roots and the taps). The timer then reads each node as a pin of that instance and drops it, 3,857 nodes on 19 nets. The trunk's wire is therefore missing from every die figure, which is why the eight partition pins come out equal. Giving the clock nets names of their own in the top's clock script would clear this.

The flat setup miss at SS is a recovery check on ``u_portN/u_rx_reset``. The top's constraints bound ``rx_rst_n`` at the partition pins (``u_port*/rx_rst_n``), which are no endpoints once the die is flat (``Warning 1551 ... 'u_port0/rx_rst_n' is not a valid endpoint``), so the bound falls away. The flat hold misses are the write and read pointer synchronizers of each ``bb_elastic``. The partition's constraints bound the ``rx_fclk`` and ``core_clk`` crossings and drop their hold checks, but the top's constraints have no such lines for ``rx_fclk_0`` to ``rx_fclk_7``, so the flat die times these crossings as synchronous paths. Both misses come from the top's constraints and not from the layout.

The partition's shift hold misses are the receive capture flops' ``D`` from ``rx_d`` (a port path under the shift budgets) and two shift paths into clock-gated network words (``SI``, -2.1 and -0.2 ps at FF), which the flow's hold repair left a few ps short.

Failures on bad inputs
----------------------

Each check was seen to fail once on an input made bad on purpose, in ``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``clock_report.tcl``
     - ``CHECK_SPEF`` naming a file that does not exist
     - ``check input FAIL cannot read build/checks/bad/none.spef``, exit 1
   * - ``clock_report.tcl``
     - The top's SPEF with the clash of node and instance names above
     - ``check parasitics FAIL 19 drivers partly annotated``, exit 1
   * - ``lane_skew.tcl``
     - ``CHECK_CORNER=TT``
     - ``check input FAIL CHECK_CORNER is 'TT', not SS or FF``, exit 1
   * - ``floorplan_figures.tcl``
     - The top's DEF without ``PORT_LEF``
     - ``check input FAIL PORT_LEF is not set``, exit 1
   * - ``flat_timing.tcl``
     - No partition netlist
     - ``check input FAIL CHECK_PORT_NETLIST is not set``, exit 1
   * - ``shift_hold.tcl``
     - No constraints
     - ``check input FAIL CHECK_SDC is not set``, exit 1
   * - ``scan_shift.py``
     - A netlist file that does not exist
     - ``check input FAIL SCAN_NETLIST 'build/checks/bad/none.v' cannot be read``, exit 1
   * - ``scan_shift.py``
     - The netlist with the last flop of chain 1 (``u_elastic/entry[1][13]``) changed from SDFHx1 to SDFLx1
     - ``chain 1 gives the pattern after 199 cycles (-1 with the other polarity), not 200``, exit 1
   * - ``bb_xcheck_tb.sv``, RTL
     - ``bb_tx.sv`` with the reset of its slot counter removed
     - ``XCHECK FAIL: 800 of 800 cycles with an unknown control output`` (``tx_frame tx_d``), exit 1
   * - ``bb_xcheck_tb.sv``, netlist
     - The partition netlist with the buffer that drives ``tx_frame`` cut from the port
     - ``unknown tx_frame`` from the first checked cycle, exit 1
   * - ``bb_scan_bank_tb.sv``
     - ``bb_bank.sv`` without the ``test_mode`` gating of ``ce_in`` and ``we_in``
     - ``SCAN BANK FAIL: 3530 words changed during shifting``, exit 1

The real data also failed several checks (the table above), and those failures print the same way.

While ``scan_shift.py`` was being written, it first used the kit's own scan flop and clock gate models. Chain 0 then gave its pattern after 4,220 cycles against 8,422, because in a zero-delay run a gated clock edge arrives a step after its flops' data and a bit passed two flops at once. The script now writes its own models of both, with the flop output 10 ps after the edge.

What was not checked
--------------------

* The die figures lack the wire of the top's clock trunk (see above), so the die skew, the partition pin spread and the ``tx_fclk`` path may be worse than shown.
* The flat die's port budgets are not judged, because the run reads the top's constraints with ``clock_tree_built`` at 0. Its ``all paths`` lines in the logs are for reference only.
* The scan shift ran on the partition only. The top's flops are not scan flops in this layout (68,984 scan flops on the die are the partitions' 8 x 8,623), so the top's chains 16 to 19 were neither stitched nor shifted, and the banks were checked at RTL.
* The four-state run keeps every input idle. It shows that reset brings every control output to a known value, not that traffic keeps them known.
* These runs used the copies of both layouts in ``build/checks/snap/``. The flows were running again meanwhile, and a newer layout needs ``make checks`` again.
