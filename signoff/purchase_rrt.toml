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

# -----------------------------------------------------------------------------
# Ports the specification leaves without a budget
# -----------------------------------------------------------------------------

# Clocks and asynchronous resets come from the same neighbours as the lanes.
[[timing.port]]
name    = "core_clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "ring_clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "*_rst_n"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "scan_en"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "test_mode"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name      = "desc*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "fabric_time*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "verdict*"
modes     = ["shift"]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "hole*"
modes     = ["shift"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "skew*"
modes     = ["shift"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ring_in*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Scan ports are static in functional mode and bounded there by set_max_delay.
[[timing.port]]
name    = "scan_in*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "scan_out*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5
