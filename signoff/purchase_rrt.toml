# =============================================================================
# purchase_rrt.toml    Sign-off configuration of the tracker block
# =============================================================================

include = "signoff/purchase_rrt.limits.toml"
design  = "design.json"

# The build folder of the flow; -D build=FOLDER judges another run.
[vars]
build = "build/purchase_rrt"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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

# The SI arcs of the kit's scan flip-flops are timed whatever scan_en holds,
# so in functional mode the scan ports get half a core period.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplanning and stitched into nine chains after global placement"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# In scan shift test_mode holds both resets inactive.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode forces the synchronized resets inactive in scan shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request", "u_ring_bridge.acknowledge"]
reason = "four-phase handshake of the ring bridge, one level each way"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.request_write", "u_ring_bridge.request_address", "u_ring_bridge.request_data"]
reason = "request word held from before the request is raised until after its acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.response_error_held", "u_ring_bridge.response_data_held"]
reason = "response word loaded at the edge that raises the acknowledge and held until the request falls, also across a core reset"

# -----------------------------------------------------------------------------
# Constant outputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hole_data[6]"]
reason = "top spare bit of the hole report, tied low; bits 5:0 carry a path field that tie cells hold at 0 through the hole queue's scan flip-flops, so they are not constant in the netlist"

[[allow]]
what   = "constant_output"
names  = ["skew_data[18]", "skew_data[19]", "skew_data[20]", "skew_data[21]",
          "skew_data[22]", "skew_data[23]"]
reason = "upper bits of the 24-bit largest field; a sample is an 18-bit delay excess"

[[allow]]
what   = "constant_output"
names  = ["skew_data[56]", "skew_data[57]"]
reason = "samples field holds 2 to the power n with n at most 7, so its bits for 256 and 512 stay low"

[[allow]]
what   = "constant_output"
names  = ["skew_data[63]"]
reason = "top bit of the path field; PATHS is 24, so path numbers stay below 32"
