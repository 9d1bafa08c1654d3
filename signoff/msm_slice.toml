include = ["signoff/msm_slice.limits.toml", "signoff/msm_slice.common.toml"]
design = "design.json"
# The timing audit of this block at SS can outlast a tool's default
# time-out while another level's stage runs beside it (run 38): every
# tool's time-out is doubled.
patience = 2

[files]
synth = "build/msm_slice/synth/msm_slice.v"
odb = "build/msm_slice/final/msm_slice.odb"
gds = "build/msm_slice/final/msm_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
