# ============================================================================
# hinge_slice.toml : sign-off configuration of the slice
# ============================================================================
include = "signoff/hinge_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/hinge_slice/base/1_synth.v"
odb   = "build/flow/results/asap7/hinge_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/hinge_slice/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/hinge_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hinge_slice_shift.sdc"]

# ============================================================================
# Macros and their behavioural models
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"
