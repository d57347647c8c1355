# =============================================================================
# purchase_rrt_eco.toml    Sign-off configuration of the change order ECO
# =============================================================================

include = "signoff/purchase_rrt.limits.toml"

# make eco_source copies the frozen sources to $build/eco/src and applies the
# change order's patches there. The patched design JSON must name its files
# from the project's root (build/purchase_rrt/eco/src/rtl/...), because the
# bench runs from there.
design  = "$build/eco/src/design.json"

# The two levels' sign-off runs go side by side, so the tools' time-outs
# are doubled.
patience = 2

# The build folder of the flow; -D build=FOLDER judges another run.
[vars]
build = "build/purchase_rrt"

# make eco writes these under eco/: the frozen synthesis with the change
# order in place of its hooks' tie cells, which equiv proves the final
# netlist against, and the database and GDS after the ECO. The rtl check
# proves the same netlist against the patched RTL itself.
[files]
synth = "$build/eco/1_synth.v"
odb   = "$build/eco/6_final.odb"
gds   = "$build/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen design
# -----------------------------------------------------------------------------

# The ECO starts from the frozen design's final database, which make rebuilds
# from the frozen sources. Only new cells may differ. Logic, netlist and clock
# tree cannot be kept, because the threshold register and each report's path
# are new logic and the register's flip-flops new clock sinks. The tie cells
# that held the threshold and the paths stay in place, unconnected, so no
# start cell is removed. Signals end at M7, so V7 to M9 hold the supply grid
# alone. No cell is excepted, since the check found no change among the fill
# cells in run r19, where the ECO removed fill and the final stage filled
# again.
[frozen]
start  = "$build/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]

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

# The change order adds no port or clock, so the frozen constraints serve.
[[mode]]
name = "func"
sdc  = ["constraints/purchase_rrt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/purchase_rrt.shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The patched copy's bench runs carry the copy's vectors as +cases, and
# the run takes its name from both arguments.
[power]
workload = "test=workload,cases=cases"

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
reason = "response word held from before the acknowledge is raised until the request falls"

# -----------------------------------------------------------------------------
# Constant outputs
# -----------------------------------------------------------------------------

# The path of a descriptor is six bits wide, so the top bit of the report's
# seven spare bits stays low after the change order too.
[[allow]]
what   = "constant_output"
names  = ["hole_data[6]"]
reason = "top bit of the hole report's path field; fabric paths are 0 to 63"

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

# -----------------------------------------------------------------------------
# Goals of the change order
# -----------------------------------------------------------------------------

# The ECO must fit the frozen outline. Cells and the 24 macros (6,742 um2)
# over the core stay within 51%, the top of the band that the layout check
# holds placement to around the specification's 48%. The renewed frozen RTL
# already places at 53.6% (run r16), so this goal stands open with the frozen
# design's layout_utilization row.
[[goal]]
figure = "eco_utilization_pct"
value  = "100 * (cell_area_um2 + 6742) / core_area_um2"
max    = 51
