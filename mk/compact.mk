# COMPACT DERIVATIVE
# The same netlist on a smaller outline (msm_slice_compact). A's stage rules
# run again in a make of their own, with this level's build folder and with
# its openroad.sh in place of openroad, which runs A's scripts under the
# settings of flow/msm_slice_compact/run.tcl. The last stage is B's ECO,
# with B's constraints, on the derivative's final database.
COMPACT       := $(DESIGN)_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_FLOW  := flow/$(COMPACT)/run.tcl flow/$(COMPACT)/openroad.sh
COMPACT_MAKE  := $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) PNR_NETLIST=$(BUILD)/synth/$(DESIGN).v \
  A_BUILD=$(COMPACT_BUILD) B_BUILD=$(COMPACT_BUILD)/b_eco OPENROAD=flow/$(COMPACT)/openroad.sh \
  PNR_FLOW="flow/lib/flow.tcl flow/$(DESIGN)/setup.tcl $(COMPACT_FLOW)"

COMPACT_STAGES := floorplan place check_floorplan scan cts route eco final gds b-eco b-final b-gds

.PHONY: compact $(addprefix compact-,$(COMPACT_STAGES))
compact: compact-b-gds

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(BUILD)/synth/$(DESIGN).v
	+$(COMPACT_MAKE) $*

# Each make of this level builds the placement once, ahead of the floorplan
# check, so that no two of them build it at the same time.
compact-check_floorplan: compact-place
