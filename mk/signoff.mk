# SIGN-OFF
# Three levels are judged: A (msm_slice), the B ECO on it (msm_slice_b)
# and the compact derivative (msm_slice_compact). The own checks run once
# for each, LEVEL choosing which.

SIGNOFF_THREADS ?= 4
# Two levels are judged at a time, which keeps the sessions within memory.
SIGNOFF_LEVELS  ?= 2
# --record on a full run writes runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS   ?=
LEVEL           ?= a
LEVEL_PNR       := $(BUILD)
CHECK_OPENROAD  := openroad -no_init -no_splash -exit
ifeq ($(LEVEL),b)
LEVEL_NAME      := $(DESIGN)_b
LEVEL_BUILD     := build/$(DESIGN)_b
LEVEL_SDCS      := eco/constraints
OWN             := build/ownchecks_b
else ifeq ($(LEVEL),compact)
LEVEL_NAME      := $(COMPACT)
LEVEL_PNR       := $(COMPACT_BUILD)
LEVEL_BUILD     := $(COMPACT_BUILD)/b_eco
LEVEL_SDCS      := eco/constraints
OWN             := build/ownchecks_compact
CHECK_OPENROAD  := flow/$(COMPACT)/openroad.sh
else
LEVEL_NAME      := $(DESIGN)
LEVEL_BUILD     := $(BUILD)
LEVEL_SDCS      := constraints
OWN             := build/ownchecks
endif
SIGNOFF_OUT     := build/signoff/$(LEVEL_NAME)
FINAL_ODB       := $(LEVEL_BUILD)/final/$(DESIGN).odb
FINAL_NETLIST   := $(LEVEL_BUILD)/final/$(DESIGN).v
PLACED_ODB      := $(LEVEL_PNR)/place/$(DESIGN).odb
SCAN_CHAINS     := $(LEVEL_PNR)/scan/chains.txt
MACRO_MODELS    := --macro-model tb/models/fakeram_256x128.sv --macro-model tb/models/fakeregfile_64x64.sv

# The own checks take the built databases as they are (-o), so that the
# two levels, judged side by side, never remake a stage or its content
# hashes at the same time.
BUILT_OLD := $(foreach file,$(FINAL_ODB) $(PLACED_ODB) $(LEVEL_PNR)/scan/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).v,-o $(file))

OWN_CHECKS := check-scan check-reset-x check-clock-slew check-vt check-hold-share check-util check-m7

# B is judged against A's placement as well.
ifeq ($(LEVEL),b)
BUILT_OLD  += -o $(BUILD)/final/$(DESIGN).odb
OWN_CHECKS += check-frozen-place
endif

.PHONY: signoff signoff-a signoff-b signoff-compact signoff-level own-checks own-cases $(OWN_CHECKS)

# The whole flow is rebuilt first; then the levels are judged side by side.
# A failed sign-off verdict or own check fails the target, but every check
# of every level still runs.
SIGNOFF_STATUS := $(foreach own,build/ownchecks build/ownchecks_b build/ownchecks_compact,$(own)/signoff.status $(own)/own_checks.status)

signoff: final gds b-gds compact
	-$(MAKE) --no-print-directory -j$(SIGNOFF_LEVELS) signoff-level-a signoff-level-b signoff-level-compact
	@test "$$(cat $(SIGNOFF_STATUS) | tr '\n' ' ')" = "0 0 0 0 0 0 "

.PHONY: signoff-level-a signoff-level-b signoff-level-compact
signoff-level-a signoff-level-b signoff-level-compact: signoff-level-%:
	$(MAKE) --no-print-directory signoff-level LEVEL=$*

signoff-a: final gds
	$(MAKE) --no-print-directory signoff-level LEVEL=a

signoff-b: b-gds
	$(MAKE) --no-print-directory signoff-level LEVEL=b

signoff-compact: compact
	$(MAKE) --no-print-directory signoff-level LEVEL=compact

# The sign-off run stays on a line of its own, so that make -n never starts
# it.
signoff-level:
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(OWN)
	@rm -f $(OWN)/signoff.status $(OWN)/own_checks.status
	signoff run signoff/$(LEVEL_NAME).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
	echo $$? > $(OWN)/signoff.status; tail -1 $(SIGNOFF_OUT).log
	$(MAKE) --no-print-directory -k own-checks LEVEL=$(LEVEL) $(BUILT_OLD); echo $$? > $(OWN)/own_checks.status
	@test "$$(cat $(OWN)/signoff.status) $$(cat $(OWN)/own_checks.status)" = "0 0"

own-checks: $(OWN_CHECKS)

# SCAN SHIFT
$(SCAN_CHAINS): $(LEVEL_PNR)/scan/$(DESIGN).odb ;
$(FINAL_NETLIST): $(FINAL_ODB) ;

check-scan: $(FINAL_NETLIST) $(SCAN_CHAINS)
	python3 scripts/check_scan.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(MACRO_MODELS) --work $(OWN)/scan

# RESET FROM ALL X
check-reset-x: $(BUILD)/synth/$(DESIGN).v
	python3 scripts/check_reset_x.py $< $(MACRO_MODELS) --rtl design.json --work $(OWN)/reset_x

# CLOCK SLEW
# Sign-off's parasitics are used when they are newer than the database, else
# the database is extracted here.
SLEW_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift capture,clock-slew-$(corner)-$(mode)))
slew_spef = $(if $(shell test $(SIGNOFF_OUT)/parasitics/$(1).spef -nt $(FINAL_ODB) && echo yes),$(SIGNOFF_OUT)/parasitics/$(1).spef,$(OWN)/parasitics/$(DESIGN).spef)
SLEW_SPEFS := $(sort $(foreach corner,SS TT FF,$(call slew_spef,$(corner))))

.PHONY: $(SLEW_RUNS)
check-clock-slew: $(SLEW_RUNS)

$(SLEW_RUNS): clock-slew-%: $(FINAL_ODB) $(SLEW_SPEFS)
	@mkdir -p $(OWN)/clock_slew
	@CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$(firstword $(subst -, ,$*)) CHECK_MODE=$(lastword $(subst -, ,$*)) \
	CHECK_PARASITICS=$(call slew_spef,$(firstword $(subst -, ,$*))) CHECK_SDC_DIR=$(LEVEL_SDCS) \
	$(CHECK_OPENROAD) scripts/check_clock_slew.tcl > $(OWN)/clock_slew/$*.log 2>&1; \
	status=$$?; grep -E "^(SS|TT|FF) |^  |^FAIL|^PASS|^Error" $(OWN)/clock_slew/$*.log; exit $$status

$(OWN)/parasitics/$(DESIGN).spef: $(FINAL_ODB)
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_SPEF=$@ $(CHECK_OPENROAD) scripts/extract_rc.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -5 $(@D)/extract.log; exit 1; }

# CELL MIX, UTILISATION AND M7 RESERVE
define openroad_check
	@mkdir -p $(OWN)
	@CHECK_ODB=$(2) $(CHECK_OPENROAD) scripts/$(1).tcl > $(OWN)/$(1).log 2>&1; \
	status=$$?; grep -v "^\[" $(OWN)/$(1).log; exit $$status
endef

check-vt: $(FINAL_ODB)
	$(call openroad_check,check_vt,$<)

check-hold-share: $(FINAL_ODB)
	$(call openroad_check,check_hold_share,$<)

# Sign-off gives the final figure as utilisation_pct.
check-util: $(PLACED_ODB)
	$(call openroad_check,check_util,$<)

check-m7: $(FINAL_ODB)
	$(call openroad_check,check_m7,$<)

# FROZEN PLACEMENT
# The ECO may add and resize logic, but every macro, flop, latch and clock
# gate of B must keep A's master, place and orientation.
.PHONY: check-frozen-place
ifeq ($(LEVEL),b)
check-frozen-place: $(FINAL_ODB) $(BUILD)/final/$(DESIGN).odb
	$(call openroad_check,check_frozen_place,$< CHECK_START_ODB=$(word 2,$^))
else
check-frozen-place:
	@echo "FAIL: check-frozen-place judges B against A and needs LEVEL=b"; exit 1
endif

# BAD INPUTS
# Each own check must stop on its bad input with its own message. The clock
# slew check takes the placed database, which has no clock tree yet.
define expect_failure
	@mkdir -p $(OWN)/cases
	@! $(2) > $(OWN)/cases/$(1).log 2>&1 || { echo "$(1): a bad input passed"; exit 1; }
	@grep -h "^FAIL" $(OWN)/cases/$(1).log | sed 's/^/$(1): /'
	@grep -qF '$(3)' $(OWN)/cases/$(1).log || { echo "$(1): failed without '$(3)'"; exit 1; }
endef

own-cases: $(PLACED_ODB)
	$(call expect_failure,scan,python3 scripts/check_scan.py tests/cases/scan_cut/msm_slice.v tests/cases/scan_cut/chains.txt --chains-expected 2 --work $(OWN)/cases/scan_cut,chain 1 (2 flops) wrong)
	$(call expect_failure,reset-x,python3 scripts/check_reset_x.py tests/cases/reset_x/msm_slice.v --work $(OWN)/cases/reset_x,X on adder_req_valid)
	$(call expect_failure,clock-slew,CHECK_ODB=$(PLACED_ODB) CHECK_CORNER=SS CHECK_MODE=func CHECK_PARASITICS=placement $(CHECK_OPENROAD) scripts/check_clock_slew.tcl,clock pins over 110.0 ps)
	$(call expect_failure,vt,CHECK_ODB=tests/cases/cell_mix/cells.def $(CHECK_OPENROAD) scripts/check_vt.tcl,are SLVT)
	$(call expect_failure,hold-share,CHECK_ODB=tests/cases/cell_mix/cells.def $(CHECK_OPENROAD) scripts/check_hold_share.tcl,hold buffers take)
	$(call expect_failure,util,CHECK_ODB=tests/cases/cell_mix/cells.def $(CHECK_OPENROAD) scripts/check_util.tcl,has no rows)
	$(call expect_failure,m7,CHECK_ODB=tests/cases/m7_reserve/reserve.def $(CHECK_OPENROAD) scripts/check_m7.tcl,nets use the reserve)
	$(call expect_failure,frozen-place,CHECK_START_ODB=tests/cases/frozen_place/start.def CHECK_ODB=tests/cases/frozen_place/moved.def $(CHECK_OPENROAD) scripts/check_frozen_place.tcl,2 macros or flops differ from the start database)
