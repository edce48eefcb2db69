# Release 1.1: the ECO's tree and its checks

ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREE_INPUTS := $(wildcard rtl/* tb/*.sv tb/*.f tb/models/* designs/*.json)

# Copy the sources and apply the patches
# The file lists and design descriptions of the copy name its own files, so
# that synthesis and sign-off read the patched sources from the project root.
$(ECO_TREE)/applied.stamp: $(ECO_PATCHES) $(ECO_TREE_INPUTS)
	@echo "== eco: sources of release 1.1 in $(ECO_TREE)"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb designs $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "-- applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for level in bb_port bb_hub; do \
	  sed 's|^rtl/|$(ECO_TREE)/rtl/|' $(ECO_TREE)/rtl/$$level.f > $(ECO_TREE)/$$level.f; \
	  sed -e 's|"rtl/|"$(ECO_TREE)/rtl/|' -e 's|"tb/|"$(ECO_TREE)/tb/|' \
	    $(ECO_TREE)/designs/$$level.json > $(ECO_TREE)/$$level.json; \
	done
	sed 's|^tb/|$(ECO_TREE)/tb/|' $(ECO_TREE)/tb/bb_hub_tb.f > $(ECO_TREE)/bb_hub_tb.f
	printf '%s\n' $(addprefix $(ECO_TREE)/rtl/,$(ECO_UNIT_FILES)) > $(ECO_TREE)/unit.f
	touch $@

eco-tree: $(ECO_TREE)/applied.stamp

.PHONY: eco-tree

# Every own check on the die of release 1.1: the changed partition in the
# released top, with the patched sources where a check reads RTL
eco-checks:
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_BUILD)/checks \
	  BB_PORT_RESULTS=$(ECO_PORT_RESULTS) HUB_RESULTS=$(ECO_HUB_RESULTS) BB_PORT_NETLIST=$(ECO_SYNTH)/bb_port.v \
	  PORT_LEF=$(ECO_PORT_VIEWS)/bb_port.lef CHECK_HUB_FILES=$(ECO_TREE)/bb_hub.f \
	  CHECK_TARGETS="$(CHECK_TARGETS) check-top-unchanged eco-sim" RELEASED_HUB_DEF=$(HUB_RESULTS)/6_final.def

# Every testbench run on the patched sources, with the partition-pin checks
# that the sign-off bench may not hold, because they look inside the design
eco-sim: $(ECO_TREE)/applied.stamp
	$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO_BUILD)/tb \
	  SIM_FILES="-f $(ECO_TREE)/bb_hub.f -f tb/sim_models.f -f $(ECO_TREE)/bb_hub_tb.f" \
	  SIM_SOURCES="$(ECO_TREE)/applied.stamp"

# The lookup lane monitor and the proofs of the partition's surviving mutants
# on the patched sources, where the draws of release 1.1 made the same changes
# again (bb_lookup's line moves by two)
eco-sim-lookup: $(ECO_TREE)/applied.stamp
	$(MAKE) --no-print-directory sim-lookup SIM_BUILD=$(ECO_BUILD)/tb \
	  SIM_FILES="-f $(ECO_TREE)/bb_hub.f -f tb/sim_models.f -f $(ECO_TREE)/bb_hub_tb.f" \
	  SIM_SOURCES="$(ECO_TREE)/applied.stamp"

eco-proof: $(ECO_TREE)/applied.stamp
	$(MAKE) --no-print-directory proof-mutants PROOF_RTL=$(ECO_TREE)/rtl PROOF_BUILD=$(ECO_BUILD)/proof \
	  PROOF_LOOKUP_LINE=361

# The top's own layout of release 1.1 is that of release 1.0, byte for byte.
# The sign-off command's frozen check refuses a start equal to the final
# layout, so it compares the top's netlist alone, and this check stands in
# for placement, pins, outline and wires.
RELEASED_HUB_DEF ?= $(HUB_RESULTS)/6_final.def
check-top-unchanged:
	@echo "== top_unchanged: $(HUB_RESULTS)/6_final.def against $(RELEASED_HUB_DEF)"
	@test -s $(RELEASED_HUB_DEF) || { echo "check top_unchanged FAIL  no released DEF $(RELEASED_HUB_DEF)"; exit 1; }
	@test -s $(HUB_RESULTS)/6_final.def || { echo "check top_unchanged FAIL  no DEF $(HUB_RESULTS)/6_final.def"; exit 1; }
	@if cmp -s $(RELEASED_HUB_DEF) $(HUB_RESULTS)/6_final.def; then \
	  echo "check top_unchanged            pass  $$(grep -c '' $(HUB_RESULTS)/6_final.def) lines equal"; \
	else \
	  echo "check top_unchanged            FAIL  $$(cmp $(RELEASED_HUB_DEF) $(HUB_RESULTS)/6_final.def | head -1)"; exit 1; \
	fi

.PHONY: eco-checks check-top-unchanged eco-sim eco-sim-lookup eco-proof
