include = ["signoff/msm_slice.limits.toml", "signoff/msm_slice.common.toml"]
design = "design.json"
# The timing audit of this block at SS can outlast a tool's default
# time-out while another level's stage runs beside it (run 38): every
# tool's time-out is doubled.
patience = 2

[files]
synth = "build/msm_slice/synth/msm_slice.v"
odb = "build/msm_slice_b/final/msm_slice.odb"
gds = "build/msm_slice_b/final/msm_slice.gds"

# MODES
# The B stepping's SDCs add the revised hold uncertainty and transition
# limit to those of the A stepping.
[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/constraints/capture.sdc"]

# FROZEN A DATABASE
[frozen]
start = "build/msm_slice/final/msm_slice.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the B stepping is a timing ECO on the routed A database: cells may be added or resized, and the clock tree, macros, pins and flops stay"

# At most 3% of the A database's standard cells may move: 2,296 of the
# 76,539 standard cells, taps included and fill not, of the final A
# database of run 32.
[[goal]]
figure = "cells_moved"
max = 2296
