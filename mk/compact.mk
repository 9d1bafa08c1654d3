# COMPACT DERIVATIVE
# The same netlist on a smaller outline (msm_slice_compact). A's stage rules
# run again in a make of their own, with this level's build folder and with
# its openroad.sh in place of openroad, which runs A's scripts under the
# settings of flow/msm_slice_compact/run.tcl. The last stage is B's ECO on
# the derivative's final database, run through flow/msm_slice_compact/b_eco.tcl
# with this level's constraints, in up to five rounds: run 22's three
# rounds took the pins over the target from 1,767 to 197, 10 and 7.
COMPACT       := $(DESIGN)_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_FLOW  := flow/$(COMPACT)/run.tcl flow/$(COMPACT)/openroad.sh
COMPACT_MAKE  := $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) PNR_NETLIST=$(BUILD)/synth/$(DESIGN).v \
  A_BUILD=$(COMPACT_BUILD) B_BUILD=$(COMPACT_BUILD)/b_eco OPENROAD=flow/$(COMPACT)/openroad.sh \
  B_SCRIPT=flow/$(COMPACT)/b_eco.tcl B_ROUNDS=5 \
  PNR_FLOW="flow/lib/flow.tcl flow/$(DESIGN)/setup.tcl $(COMPACT_FLOW)" \
  ECO_FLOW="flow/lib/eco.tcl flow/$(COMPACT)/eco.tcl flow/$(COMPACT)/eco_openroad.sh" \
  B_SDCS="$(sort $(wildcard eco/constraints/*.sdc flow/$(COMPACT)/constraints/*.sdc))"

# The ECO stages of this level run their sessions through eco_openroad.sh,
# which starts a session again after a stop of its reroute on a pin without
# access point.
ifeq ($(BUILD),$(COMPACT_BUILD))
$(BUILD)/eco/$(DESIGN).odb $(B_BUILD)/eco/$(DESIGN).odb: override OPENROAD := flow/$(COMPACT)/eco_openroad.sh
endif

COMPACT_STAGES := floorplan place check_floorplan scan cts route eco final gds b-eco b-final b-gds

.PHONY: compact $(addprefix compact-,$(COMPACT_STAGES))
compact: compact-b-gds

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(BUILD)/synth/$(DESIGN).v
	+$(COMPACT_MAKE) $*

# Each make of this level builds the placement once, ahead of the floorplan
# check, so that no two of them build it at the same time.
compact-check_floorplan: compact-place

# GLOBAL-ROUTE MAP
# The route stage's global route on the clock tree's database, drawn by
# layer, with the usage of the bands that the floorplan budget sized.
COMPACT_BANDS := \
  datapath-channel-mouth:184.0:190.2:96.2:126.2 \
  datapath-channel-east:167.3:184.0:96.2:126.2 \
  rows-at-strip:184.0:190.2:12.2:210.2 \
  bank0-over-east-macro:167.3:184.0:126.2:210.2 \
  bank1-over-east-macro:167.3:184.0:12.2:96.2 \
  pin-channel-0:18.9:30.9:12.2:210.2 \
  pin-channel-1:64.3:76.4:12.2:210.2 \
  pin-channel-2:109.8:121.8:12.2:210.2 \
  pin-channel-3:155.3:167.3:12.2:210.2 \
  retry-channels:86.1:173.3:250.5:278.5 \
  port-strip:190.2:205.2:2.2:286.5

.PHONY: compact-congestion
compact-congestion: compact-cts
	@mkdir -p $(COMPACT_BUILD)/congestion
	BUILD=$(COMPACT_BUILD) PNR_NETLIST=$(BUILD)/synth/$(DESIGN).v flow/$(COMPACT)/openroad.sh flow/$(COMPACT)/congestion.tcl \
	  > $(COMPACT_BUILD)/congestion/congestion.log 2>&1 || { tail -20 $(COMPACT_BUILD)/congestion/congestion.log; exit 1; }
	python3 flow/$(COMPACT)/congestion_map.py $(COMPACT_BUILD)/congestion/gcells.csv \
	  --png $(COMPACT_BUILD)/congestion/map.png $(addprefix --band ,$(COMPACT_BANDS)) \
	  --adjustment M2:0.5 --adjustment M3:0.4 $(foreach layer,M4 M5 M6 M7,--adjustment $(layer):0.2) \
	  | tee $(COMPACT_BUILD)/congestion/bands.txt
