# =============================================================================
# purchase_rrt.toml    Sign-off configuration of the tracker block
# =============================================================================

include = "signoff/purchase_rrt.limits.toml"
design  = "design.json"

[files]
synth = "build/purchase_rrt/1_synth.v"
odb   = "build/purchase_rrt/6_final.odb"
gds   = "build/purchase_rrt/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's model of this macro has other pin names and merges writes.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/purchase_rrt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/purchase_rrt.shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
