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

# flow/lib/b_stage.sh runs the sessions and takes a stage that was cut off
# up again at its first unfinished round. The stage's database is written
# in every round, so a stage that was cut off leaves it behind; the marker
# 'running' makes the next make run the stage again all the same.
$(B_BUILD)/eco/$(DESIGN).odb: $(call pnr_hashes,$(BUILD)/final/$(DESIGN).odb $(sort eco/msm_slice_b.tcl $(B_SCRIPT)) $(B_SDCS) $(PNR_SDCS) $(ROUTE_FLOW) $(ECO_FLOW)) \
  $(if $(wildcard $(B_BUILD)/eco/running),FORCE)
	@mkdir -p $(@D)
	@touch $(@D)/running
	flow/lib/b_stage.sh $@ $(B_ROUNDS) "$(OPENROAD)" $(B_SCRIPT) $(filter %.md5,$^) || { rm -f $@; exit 1; }
	@rm -f $(@D)/running

# Fill and the final views come from the A flow's own script.
b-final: $(B_BUILD)/final/$(DESIGN).odb

$(B_BUILD)/final/$(DESIGN).odb: $(call pnr_hashes,$(B_BUILD)/eco/$(DESIGN).odb $(ROUTE_FLOW) flow/$(DESIGN)/finish.tcl)
	@mkdir -p $(@D)
	BUILD=$(B_BUILD) $(OPENROAD) flow/$(DESIGN)/finish.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; rm -f $@; exit 1)

b-gds: $(B_BUILD)/final/$(DESIGN).gds

$(B_BUILD)/final/$(DESIGN).gds: $(call pnr_hashes,$(B_BUILD)/final/$(DESIGN).odb)
	$(call stream_gds,$(B_BUILD)/final)
