# ECO 2 (release 1.4, LANE_DISABLE): the frozen RTL, model and testbench
# copied and patched as for release 1.1 and then for this change, and the
# patched top synthesized for its count and its equivalence.

ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_TREE := $(BUILD)/eco2

$(ECO2_TREE)/tree.inputs: $(ECO1_SOURCES) $(ECO2_PATCHES) eco/eco2.mk FORCE
	$(call tool_stamp,)

$(ECO2_TREE)/.patched: $(ECO2_TREE)/tree.inputs
	rm -rf $(ECO2_TREE)/rtl $(ECO2_TREE)/tb $(ECO2_TREE)/model
	mkdir -p $(ECO2_TREE)
	cp -r rtl tb model $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_TREE) < $$patch || exit 1; done
	touch $@

$(addprefix $(ECO2_TREE)/,$(ECO1_SOURCES)): $(ECO2_TREE)/.patched
	@test -f $@

.PHONY: eco2-tree
eco2-tree: $(ECO2_TREE)/.patched

eco-tree: eco2-tree
