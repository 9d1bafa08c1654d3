# B STEPPING
# A timing ECO on the final A database, by eco/msm_slice_b.tcl and B's own
# SDCs. The A flow's scripts are not changed by it, so make still rebuilds
# the A database.
B_BUILD  := build/$(DESIGN)_b
B_SDCS   := $(sort $(wildcard eco/constraints/*.sdc))
B_ROUNDS ?= 3
# The script that each session runs; a level may run B's script through one
# of its own, which is then an input of this stage too.
B_SCRIPT ?= eco/msm_slice_b.tcl

.PHONY: b-eco b-final b-gds

b-eco: $(B_BUILD)/eco/$(DESIGN).odb

$(B_BUILD)/eco/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/final/$(DESIGN).odb $(sort eco/msm_slice_b.tcl $(B_SCRIPT)) $(B_SDCS) $(PNR_SDCS) $(ROUTE_FLOW) $(ECO_FLOW))
	@mkdir -p $(@D)
	rm -f $@ $(@D)/round_*.rpt $(@D)/detours.rpt
	ECO_STEP=start $(OPENROAD) $(B_SCRIPT) > $(@D)/start.log 2>&1 || { tail -20 $(@D)/start.log; exit 1; }
	@for round in $$(seq 1 $(B_ROUNDS)); do \
	  for step in test func check; do \
	    echo "B round $$round $$step"; \
	    ECO_STEP=$$step ECO_ROUND=$$round $(OPENROAD) $(B_SCRIPT) > $(@D)/eco_$${step}_$$round.log 2>&1 \
	      || { tail -20 $(@D)/eco_$${step}_$$round.log; rm -f $@; exit 1; }; \
	  done; \
	  cat $(@D)/round_$$round.rpt; \
	  if grep -qx "func_misses 0" $(@D)/round_$$round.rpt && grep -qx "test_misses 0" $(@D)/round_$$round.rpt; then exit 0; fi; \
	done; \
	echo "B STOP misses remain after $(B_ROUNDS) rounds, see $(@D)/eco.rpt"; rm -f $@; exit 1

# Fill and the final views come from the A flow's own script.
b-final: $(B_BUILD)/final/$(DESIGN).odb

$(B_BUILD)/final/$(DESIGN).odb: $(call pnr_hashes,$(B_BUILD)/eco/$(DESIGN).odb $(ROUTE_FLOW) flow/$(DESIGN)/finish.tcl)
	@mkdir -p $(@D)
	BUILD=$(B_BUILD) $(OPENROAD) flow/$(DESIGN)/finish.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; rm -f $@; exit 1)

b-gds: $(B_BUILD)/final/$(DESIGN).gds

$(B_BUILD)/final/$(DESIGN).gds: $(call pnr_hashes,$(B_BUILD)/final/$(DESIGN).odb)
	$(call stream_gds,$(B_BUILD)/final)
