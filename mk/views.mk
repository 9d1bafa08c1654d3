# HAND-OFF VIEWS
# The views of a finished database, written into a folder beside it. The
# database and GDS are taken as they are: their content decides when the
# views are redone, and no stage is rebuilt for them.

VIEWS_A_FROM  ?= build/$(DESIGN)/final
VIEWS_A_OUT   ?= build/$(DESIGN)/views
VIEWS_B_FROM  ?= build/$(DESIGN)_b/final
VIEWS_B_OUT   ?= build/$(DESIGN)_b/views
VIEWS_C_FROM  ?= build/$(DESIGN)_compact/b_eco/final
VIEWS_C_OUT   ?= build/$(DESIGN)_compact/views
VIEWS_SCRIPT  := flow/$(DESIGN)/views.tcl
VIEWS_FLOW    := $(VIEWS_SCRIPT) flow/$(DESIGN)/setup.tcl flow/lib/flow.tcl flow/lib/backend.tcl
VIEWS_MODES   := func shift capture
VIEWS_CORNERS := SS TT FF

.PHONY: views views-a views-b views-compact

# Each session takes four threads, so the sessions run one at a time.
.NOTPARALLEL: views views-a views-b views-compact

views: views-a views-b views-compact

# A session writes its log beside the views and fails on an error of the
# tool or on a view that is missing or empty, removing what it wrote.
views_session = $(OPENROAD) $(VIEWS_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); rm -f $(2); exit 1; }; \
  for view in $(2); do test -s $$view || { echo "$$view is missing or empty, see $(1)"; rm -f $(2); exit 1; }; done

# A constraint that matches nothing is only a warning of the timer.
views_matched = ! grep -E 'not found\.|no valid objects specified' $(1) || { rm -f $(2); echo "constraints match nothing, see $(1)"; exit 1; }

# Stepping, database folder, views folder, folder of the mode SDCs.
define views_of
views-$(1): $(3)/$(DESIGN).gds $(foreach mode,$(VIEWS_MODES),$(3)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(3)/$(DESIGN)_$(corner).lib)

$(3)/inputs.md5: FORCE
	@mkdir -p $(3)
	@test -s $(2)/$(DESIGN).odb || { echo "no database $(2)/$(DESIGN).odb"; exit 1; }
	@test -s $(2)/$(DESIGN).gds || { echo "no GDS $(2)/$(DESIGN).gds"; exit 1; }
	@md5sum $(2)/$(DESIGN).odb $(2)/$(DESIGN).gds > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3)/$(DESIGN).gds: $(3)/inputs.md5
	cp $(2)/$(DESIGN).gds $$@

# ABSTRACT, NETLIST AND PARASITICS
$(3)/$(DESIGN).lef $(3)/$(DESIGN).v $(foreach corner,$(VIEWS_CORNERS),$(3)/$(DESIGN)_$(corner).spef) &: $(3)/inputs.md5 $(VIEWS_FLOW)
	VIEWS_STEP=layout VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$(3) \
	$$(call views_session,$(3)/layout.log,$(3)/$(DESIGN).lef $(3)/$(DESIGN).v $(foreach corner,$(VIEWS_CORNERS),$(3)/$(DESIGN)_$(corner).spef))

# CONSTRAINTS
# Each mode's SDC as the tool reads it, written flat.
$(foreach mode,$(VIEWS_MODES),$(3)/$(DESIGN)_$(mode).sdc): $(3)/$(DESIGN)_%.sdc: $(4)/%.sdc \
  $(sort $(wildcard $(4)/*.sdc constraints/*.sdc)) $(3)/$(DESIGN)_SS.spef $(3)/inputs.md5 $(VIEWS_FLOW)
	VIEWS_STEP=sdc VIEWS_MODE=$$* VIEWS_SDC=$$< VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$(3) \
	VIEWS_SPEF=$(3)/$(DESIGN)_SS.spef $$(call views_session,$(3)/sdc_$$*.log,$$@)
	@$$(call views_matched,$(3)/sdc_$$*.log,$$@)

# TIMING MODELS
# The models are written from the functional SDC without its driving
# cells, which the tool would count into every arc from the clock ports.
$(3)/model_func.sdc: $(3)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell ' $$< > $$@
	@! grep -q driving_cell $$@ || { rm -f $$@; echo "driving cells left in $$@"; exit 1; }

$(foreach corner,$(VIEWS_CORNERS),$(3)/$(DESIGN)_$(corner).lib): $(3)/$(DESIGN)_%.lib: $(3)/model_func.sdc \
  $(3)/$(DESIGN)_%.spef $(3)/inputs.md5 $(VIEWS_FLOW)
	VIEWS_STEP=model VIEWS_CORNER=$$* VIEWS_SDC=$$< VIEWS_ODB=$(2)/$(DESIGN).odb VIEWS_OUT=$(3) \
	VIEWS_SPEF=$(3)/$(DESIGN)_$$*.spef $$(call views_session,$(3)/model_$$*.log,$$@ $(3)/$(DESIGN)_$$*.clocks.rpt)
	@$$(call views_matched,$(3)/model_$$*.log,$$@)
endef

$(eval $(call views_of,a,$(VIEWS_A_FROM),$(VIEWS_A_OUT),constraints))
$(eval $(call views_of,b,$(VIEWS_B_FROM),$(VIEWS_B_OUT),eco/constraints))
$(eval $(call views_of,compact,$(VIEWS_C_FROM),$(VIEWS_C_OUT),eco/constraints))
