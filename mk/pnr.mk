
.PHONY: floorplan place check_floorplan

# FLOORPLAN
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(call pnr_hashes,$(PNR_NETLIST) $(PNR_FLOW) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl)
	@mkdir -p $(@D)
	$(OPENROAD) flow/$(DESIGN)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; rm -f $@; exit 1)

# PLACEMENT
# The layout picture needs the GUI, which runs off screen.
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/floorplan/$(DESIGN).odb $(PNR_SDCS) $(PNR_FLOW) flow/$(DESIGN)/place.tcl)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/$(DESIGN)/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; rm -f $@; exit 1)
	@# A constraint that matches nothing is only a warning of the timer.
	@! grep -E 'not found\.|no valid objects specified' $(@D)/place.log || (rm -f $@; echo "constraints match nothing"; exit 1)

check_floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl
