# Release 1.1 ECO: gatesyn on the patched sources, laypnr on the released layouts

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_UNIT_SYNTH := $(ECO_BUILD)/unit
ECO_UNIT_TCL := $(ECO_UNIT_SYNTH)/unit.tcl
ECO_PORT_WORK := $(abspath $(ECO_BUILD)/bb_port/flow)
ECO_PORT_RESULTS := $(ECO_PORT_WORK)/results/asap7/bb_port/base
ECO_PORT_VIEWS := $(ECO_PORT_WORK)/views
ECO_HUB_WORK := $(abspath $(ECO_BUILD)/bb_hub/flow)
ECO_HUB_RESULTS := $(ECO_HUB_WORK)/results/asap7/bb_hub/base

# Synthesize the patched partition, which the ECO's netlist is proved against
$(ECO_SYNTH)/bb_port.v: tools/synth.tcl $(ECO_TREE)/applied.stamp constraints/bb_port.sdc
	@echo "== eco: synthesis of the patched partition into $(@D)"
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl top bb_port files $(ECO_TREE)/bb_port.f sdc constraints/bb_port.sdc \
	  out $(@D) threads $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/units.txt

# Synthesize the added unit alone, whose cells the ECO places
$(ECO_UNIT_SYNTH)/$(ECO_UNIT).v: tools/synth.tcl $(ECO_TREE)/applied.stamp $(ECO_DIR)/unit.sdc
	@echo "== eco: synthesis of $(ECO_UNIT) into $(@D)"
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl top $(ECO_UNIT) files $(ECO_TREE)/unit.f sdc $(ECO_DIR)/unit.sdc \
	  out $(@D) threads $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/units.txt

$(ECO_UNIT_TCL): $(ECO_UNIT_SYNTH)/$(ECO_UNIT).v scripts/eco_unit.py
	python3 scripts/eco_unit.py $< $(ECO_UNIT) $@

eco-synth: $(ECO_SYNTH)/bb_port.v $(ECO_UNIT_TCL)

# The partition's flow in the ECO's own work folder. The stages before the
# ECO's are taken as done, so that the flow never rebuilds them there.
ECO_PORT_FLOW = SDC_UNMATCHED_PATTERN='$(PNR_UNMATCHED)' \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BB_PORT_CONFIG)) WORK_HOME=$(ECO_PORT_WORK) \
  OPENROAD_EXE=$(PNR_EXE) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys) \
  NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(BB_PORT_SDC)) \
  -o $(ECO_PORT_RESULTS)/5_route.sdc -o $(ECO_PORT_RESULTS)/6_1_fill.odb -o $(ECO_PORT_RESULTS)/6_1_fill.sdc

# Add the unit to the released routed partition and route it
$(ECO_PORT_RESULTS)/5_route.odb: $(BB_PORT_RESULTS)/6_final.odb $(ECO_UNIT_TCL) $(ECO_DIR)/layout.tcl \
  $(ECO_DIR)/settings.tcl flow/common/scan.tcl flow/common/query.tcl
	@echo "== eco: $(ECO_UNIT) added to the released partition"
	rm -rf $(ECO_PORT_WORK)
	mkdir -p $(@D)
	cp $(BB_PORT_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	$(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath $(ECO_DIR)/layout.tcl) RUN_LOG_NAME_STEM=6_0_functional_eco \
	  ECO_START_DB=$(BB_PORT_RESULTS)/6_final.odb ECO_START_SPEF_SLOW=$(BB_PORT_RESULTS)/6_final_slow.spef \
	  ECO_START_SPEF_FAST=$(BB_PORT_RESULTS)/6_final_fast.spef ECO_UNIT=$(abspath $(ECO_UNIT_TCL)) \
	  ECO_SETTINGS=$(abspath $(ECO_DIR)/settings.tcl) ECO_QUERY=$(abspath flow/common/scan.tcl)
	test -f $@

# Repair what the change left, with the released ECO stage
$(ECO_PORT_RESULTS)/6_1_fill.odb: $(ECO_PORT_RESULTS)/5_route.odb flow/common/eco.tcl
	@echo "== eco: timing repair of the changed partition"
	rm -f $@ $(ECO_PORT_RESULTS)/6_1_fill.sdc $(ECO_PORT_RESULTS)/6_final*
	$(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SETTINGS= ECO_REPAIR_ARGS='$(PNR_ECO_REPAIR_ARGS)'
	test -f $@

# Final database, extraction and GDS, timing at each corner, and the views
eco-layout-bb_port: eco-synth
	$(MAKE) --no-print-directory $(ECO_PORT_RESULTS)/6_1_fill.odb
	@echo "== eco: final database, DEF, netlist and GDS of the changed partition"
	rm -f $(ECO_PORT_WORK)/objects/asap7/bb_port/base/klayout.lyt
	$(ECO_PORT_FLOW) $(ECO_PORT_RESULTS)/6_final.def $(ECO_PORT_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  $(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) \
	    RUN_LOG_NAME_STEM=6_final_timing_$$corner CHECK_STAGE=6_final TIMING_CORNER=$$corner || exit 1; \
	done

eco-views-bb_port:
	@echo "== eco: abstract and timing views in $(ECO_PORT_VIEWS)"
	mkdir -p $(ECO_PORT_VIEWS)
	$(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=views_lef CHECK_STAGE=6_final ABSTRACT_LEF=$(ECO_PORT_VIEWS)/bb_port.lef
	for view in ss:SLOW tt:TYPICAL ff:FAST; do \
	  $(ECO_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$${view%%:*} VIEW_NAME=$${view%%:*} VIEW_CORNER=$${view##*:} \
	    VIEW_SDC=$(abspath $(BB_PORT_SDC)) VIEW_LIB=$(ECO_PORT_VIEWS)/bb_port_$${view%%:*}.lib || exit 1; \
	done

.PHONY: eco-synth eco-layout-bb_port eco-views-bb_port

# The top's flow in the ECO's work folder, with the changed partition's
# views and GDS. The top's own database is the released one, so every stage
# up to the fill is taken as done.
ECO_HUB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bb_hub/config.mk) WORK_HOME=$(ECO_HUB_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  HUB_NETLIST=$(HUB_NETLIST) HUB_SDC=$(HUB_SDC) PORT_LEF=$(ECO_PORT_VIEWS)/bb_port.lef \
  PORT_LIB=$(ECO_PORT_VIEWS)/bb_port_ss.lib PORT_LIB_SLOW=$(ECO_PORT_VIEWS)/bb_port_ss.lib \
  PORT_LIB_FAST=$(ECO_PORT_VIEWS)/bb_port_ff.lib PORT_GDS=$(ECO_PORT_RESULTS)/6_final.gds \
  HUB_CTS_LIMITS="$(HUB_CTS_LIMITS)" \
  -o $(ECO_HUB_RESULTS)/5_route.sdc -o $(ECO_HUB_RESULTS)/6_1_fill.odb -o $(ECO_HUB_RESULTS)/6_1_fill.sdc

# Final database, extraction and merged GDS of the released top with the
# changed partition, and its timing and clocks at each corner
eco-final-bb_hub:
	@echo "== eco: released top with the changed partition"
	@for f in $(ECO_PORT_VIEWS)/bb_port.lef $(ECO_PORT_VIEWS)/bb_port_ss.lib $(ECO_PORT_VIEWS)/bb_port_ff.lib \
	  $(ECO_PORT_RESULTS)/6_final.gds $(HUB_RESULTS)/6_1_fill.odb; do \
	  test -f $$f || { echo "missing input $$f"; exit 1; }; done
	rm -rf $(ECO_HUB_WORK)
	mkdir -p $(ECO_HUB_RESULTS)
	cp $(HUB_RESULTS)/5_route.sdc $(HUB_RESULTS)/6_1_fill.odb $(HUB_RESULTS)/6_1_fill.sdc $(ECO_HUB_RESULTS)/
	$(ECO_HUB_ORFS) $(ECO_HUB_RESULTS)/6_final.def $(ECO_HUB_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  $(ECO_HUB_ORFS) run RUN_SCRIPT=$(abspath flow/bb_hub/timing.tcl) \
	    RUN_LOG_NAME_STEM=6_final_timing_$$corner CHECK_STAGE=6_final TIMING_CORNER=$$corner || exit 1; \
	  $(ECO_HUB_ORFS) run RUN_SCRIPT=$(abspath flow/bb_hub/clocks.tcl) \
	    RUN_LOG_NAME_STEM=6_final_clocks_$$corner CHECK_STAGE=6_final TIMING_CORNER=$$corner || exit 1; \
	done

.PHONY: eco-final-bb_hub

# Prove the changed partition's final netlist equal to the patched RTL
eco-equiv-bb_port:
	$(MAKE) --no-print-directory equiv-bb_port RTL_PORT_FILES="$$(tr '\n' ' ' < $(ECO_TREE)/bb_port.f)" \
	  EQUIV_NETLIST=$(ECO_PORT_RESULTS)/6_final.v EQUIV_STAGES=$(ECO_SYNTH)/stages EQUIV_WORK=$(ECO_BUILD)/equiv

.PHONY: eco-equiv-bb_port

# Picture of the changed partition, with the added unit marked
eco-picture-bb_port:
	QT_QPA_PLATFORM=offscreen $(ECO_PORT_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath $(ECO_DIR)/picture.tcl) RUN_LOG_NAME_STEM=picture_eco \
	  PICTURE_DEF=$(ECO_PORT_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/bb_port_eco_routed.png)

.PHONY: eco-picture-bb_port
