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
