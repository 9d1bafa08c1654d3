KIT_GDS    := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
              $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: scan cts route eco final gds

# SCAN
scan: $(BUILD)/scan/$(DESIGN).odb

$(BUILD)/scan/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/place/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) flow/$(DESIGN)/scan.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/$(DESIGN)/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; rm -f $@; exit 1)

# CLOCK TREE
cts: $(BUILD)/cts/$(DESIGN).odb

# The tree and the functional repair (clock.tcl) leave the tree stage;
# hold repair in the test modes (hold.tcl) follows in a session of its own.
$(BUILD)/cts/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/scan/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/hold.tcl)
	@mkdir -p $(@D)
	rm -f $@
	$(OPENROAD) flow/$(DESIGN)/clock.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)
	$(OPENROAD) flow/$(DESIGN)/hold.tcl > $(@D)/hold.log 2>&1 || (tail -20 $(@D)/hold.log; rm -f $@; exit 1)

# ROUTING
# The stage stops after global routing on overflow or on a setup miss of
# more than ROUTE_WNS_FLOOR ps, and leaves no database.
ROUTE_WNS_FLOOR ?= -50
export ROUTE_WNS_FLOOR

route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/cts/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) flow/$(DESIGN)/route.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/$(DESIGN)/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; rm -f $@; exit 1)

# ECO
# The last hold and transition misses, mended on the routed database in
# rounds until neither the functional nor the test modes miss, at most three.
ECO_ROUNDS ?= 3
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/route/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) $(ECO_FLOW) flow/$(DESIGN)/eco.tcl)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/round_*.rpt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  for step in test func check; do \
	    echo "ECO round $$round $$step"; \
	    ECO_STEP=$$step ECO_ROUND=$$round $(OPENROAD) flow/$(DESIGN)/eco.tcl > $(@D)/eco_$${step}_$$round.log 2>&1 \
	      || { tail -20 $(@D)/eco_$${step}_$$round.log; rm -f $@; exit 1; }; \
	  done; \
	  cat $(@D)/round_$$round.rpt; \
	  if grep -qx "func_misses 0" $(@D)/round_$$round.rpt && grep -qx "test_misses 0" $(@D)/round_$$round.rpt; then exit 0; fi; \
	done; \
	echo "ECO STOP misses remain after $(ECO_ROUNDS) rounds, see $(@D)/eco.rpt"; rm -f $@; exit 1

# FILL AND FINAL VIEWS
final: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/final/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/eco/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) flow/$(DESIGN)/finish.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/$(DESIGN)/finish.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; rm -f $@; exit 1)

# GDS
# The macros have no layout in the kit, so their cells stay empty.
define stream_gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd tech_file=$(1)/$(DESIGN).lyt -rd layer_map= \
	  -rd in_def=$(1)/$(DESIGN).def -rd design_name=$(DESIGN) \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(1)/$(DESIGN).gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
	  || (tail -20 $(1)/gds.log; rm -f $(1)/$(DESIGN).gds; exit 1)
endef

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(call pnr_hashes,$(BUILD)/final/$(DESIGN).odb)
	$(call stream_gds,$(BUILD)/final)
