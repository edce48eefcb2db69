# Top abstract and timing views through laypnr on the ORFS make flow

HUB_VIEWS = $(HUB_FLOW_DIR)/views
HUB_VIEW_SDC ?= constraints/bb_hub.sdc

# Each corner is written in a session of its own, with the partition's view of
# that corner, from the final database and the final stage's SPEF
views-bb_hub: hub-inputs
	@echo "== bb_hub: abstract and timing views in $(HUB_VIEWS)"
	@test -s $(HUB_RESULTS)/6_final.odb || { echo "views-bb_hub: no final database $(HUB_RESULTS)/6_final.odb"; exit 1; }
	@test -s $(HUB_RESULTS)/6_final.spef || { echo "views-bb_hub: no final SPEF $(HUB_RESULTS)/6_final.spef"; exit 1; }
	mkdir -p $(HUB_VIEWS)
	$(HUB_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	  RUN_LOG_NAME_STEM=views_lef CHECK_STAGE=6_final ABSTRACT_LEF=$(HUB_VIEWS)/bb_hub.lef
	for view in ss:SS tt:TT ff:FF; do \
	  name=$${view%%:*}; \
	  rm -f $(HUB_VIEWS)/bb_hub_$$name.lib; \
	  $(HUB_ORFS) run RUN_SCRIPT=$(abspath flow/bb_hub/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$name VIEW_NAME=$$name VIEW_CORNER=$${view##*:} \
	    VIEW_PORT_LIB=$(PORT_VIEWS)/bb_port_$$name.lib VIEW_SDC=$(abspath $(HUB_VIEW_SDC)) \
	    VIEW_SPEF=$(HUB_RESULTS)/6_final.spef VIEW_LIB=$(HUB_VIEWS)/bb_hub_$$name.lib || exit 1; \
	  test -s $(HUB_VIEWS)/bb_hub_$$name.lib || { echo "views-bb_hub: no view $(HUB_VIEWS)/bb_hub_$$name.lib"; exit 1; }; \
	done

.PHONY: views-bb_hub
