ROUTE_FLOW := $(sort $(PNR_FLOW) flow/lib/backend.tcl)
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
# The last hold and transition misses, mended on the routed database.
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/route/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) flow/$(DESIGN)/eco.tcl)
	@mkdir -p $(@D)
	rm -f $@
	ECO_STEP=test $(OPENROAD) flow/$(DESIGN)/eco.tcl > $(@D)/eco_test.log 2>&1 || (tail -20 $(@D)/eco_test.log; exit 1)
	ECO_STEP=func $(OPENROAD) flow/$(DESIGN)/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; rm -f $@; exit 1)

# FILL AND FINAL VIEWS
final: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/final/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/eco/$(DESIGN).odb $(PNR_SDCS) $(ROUTE_FLOW) flow/$(DESIGN)/finish.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/$(DESIGN)/finish.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; rm -f $@; exit 1)

# GDS
# The macros have no layout in the kit, so their cells stay empty.
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(call pnr_hashes,$(BUILD)/final/$(DESIGN).odb)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd tech_file=$(BUILD)/final/$(DESIGN).lyt -rd layer_map= \
	  -rd in_def=$(BUILD)/final/$(DESIGN).def -rd design_name=$(DESIGN) \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final/gds.log; rm -f $@; exit 1)
