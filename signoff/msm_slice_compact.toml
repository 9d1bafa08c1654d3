include = ["signoff/msm_slice_compact.limits.toml", "signoff/msm_slice.common.toml"]
design = "design.json"
# The timing audit of this block at SS can outlast a tool's default
# time-out while another level's stage runs beside it (run 38): every
# tool's time-out is doubled.
patience = 2

# The derivative is A's synthesis netlist on its own outline, closed by
# B's ECO script as its last stage.
[files]
synth = "build/msm_slice/synth/msm_slice.v"
odb = "build/msm_slice_compact/b_eco/final/msm_slice.odb"
gds = "build/msm_slice_compact/b_eco/final/msm_slice.gds"

# MODES
# B's SDCs: 110 ps on every net and 10 ps of hold uncertainty.
[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/constraints/capture.sdc"]
