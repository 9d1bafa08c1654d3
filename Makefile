# Figurine-MSM slice build

DESIGN  := msm_slice
BUILD   := build/$(DESIGN)
THREADS ?= 8
export THREADS

.PHONY: all test ci signoff model clean FORCE
all: place

# Stages follow the content of their inputs. A hash file is rewritten only
# when its input changes, so make's dates then stand for content, and a new
# checkout of unchanged files redoes no stage.
PNR_HASHES := $(BUILD)/pnr_hash
pnr_hashes = $(patsubst %,$(PNR_HASHES)/%.md5,$(1))

$(PNR_HASHES)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# The inputs that every stage reads, defined ahead of the stage rules,
# which take their prerequisites as they are read.
PNR_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PNR_SDC     ?= constraints/func.sdc
export PNR_NETLIST PNR_SDC BUILD

PNR_FLOW   := flow/lib/flow.tcl flow/$(DESIGN)/setup.tcl
# The SDC sources its neighbours, so all of them count.
PNR_SDCS   := $(sort $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))*.sdc))
OPENROAD   := openroad -no_init -no_splash -exit
ROUTE_FLOW := $(sort $(PNR_FLOW) flow/lib/backend.tcl)
# Scripts that only the ECO stages (A's and B's) read.
ECO_FLOW   ?= flow/lib/eco.tcl

include mk/*.mk

clean:
	rm -rf build/*
