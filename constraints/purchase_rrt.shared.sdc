# ============================================================================
# purchase_rrt.shared.sdc    Ports, derates and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The hand-off timing models leave the driver out, as the chip times its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macro has a typical view only. At SS and FF its delays and checks
# are scaled by the spread of the kit's LVT BUFx2 and DFFHQNx1 timing between
# that corner and TT, with the 5% OCV on top, and never by less than 10%.
# A session with one corner names it by its role. The flow's sessions load SS
# and FF together, so they take SS for setup and FF for hold, where the flow
# repairs each.
set sram_derates {
    slow    {0.90  1.60  1.60  1.60}
    typical {0.90  1.10  1.00  1.00}
    fast    {0.66  1.10  1.00  1.00}
    flow    {0.66  1.60  1.60  1.00}
}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(VIEW_CORNER)]} {
    set sram_role [dict get {ss slow tt typical ff fast} $::env(VIEW_CORNER)]
} else {
    set sram_role flow
}
lassign [dict get $sram_derates $sram_role] sram_early sram_late sram_setup sram_hold

set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay $sram_early $sram_cells
set_timing_derate -late  -cell_delay $sram_late  $sram_cells
set_timing_derate -late  -cell_check $sram_setup $sram_cells
set_timing_derate -early -cell_check $sram_hold  $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Descriptor lanes and fabric time, from the adjacent ingress pipeline
set lane_inputs  [get_ports {desc0_valid desc0_data desc1_valid desc1_data fabric_time}]
set lane_outputs [get_ports {desc0_ready desc1_ready}]
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_input_delay  {*}$core_outside -max 355 $lane_inputs
set_output_delay {*}$core_outside -min 0   $lane_outputs
set_output_delay {*}$core_outside -max 400 $lane_outputs

# Verdicts, to the same pipeline
set verdicts [get_ports {verdict0_valid verdict0_data verdict1_valid verdict1_data}]
set_output_delay {*}$core_outside -min 0   $verdicts
set_output_delay {*}$core_outside -max 400 $verdicts

# Hole reports and skew messages, across the die
set far_inputs  [get_ports {hole_ready skew_ready}]
set far_outputs [get_ports {hole_valid hole_data skew_valid skew_data}]
set_input_delay  {*}$core_outside -min 0   $far_inputs
set_input_delay  {*}$core_outside -max 480 $far_inputs
set_output_delay {*}$core_outside -min 0   $far_outputs
set_output_delay {*}$core_outside -max 480 $far_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_input_delay  {*}$ring_outside -max 1600 $ring_inputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# core_clk and ring_clk are asynchronous, and the register bridge crosses
# them with synchronized handshakes over held data. Each crossing is bounded
# to one core period so that held data settles before its handshake is seen.
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous crossing: hold is meaningless ahead of a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core crossing: bounded to one core period as above.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous crossing: hold is meaningless ahead of a synchronizer.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously at the reset synchronizers, which
# release them in their own domains. Their wires are bounded to one core
# period, the longest bound that the block allows.
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous assertion: no removal or hold requirement at the synchronizers.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
