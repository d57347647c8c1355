# ============================================================================
# purchase_rrt.shift.sdc    Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan flops capture their SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets held off and clock gates open by the test bypass.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] purchase_rrt.shared.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 7 shift on core_clk, chain 8 on ring_clk
set core_scan_in  [get_ports {scan_in[0:7]}]
set core_scan_out [get_ports {scan_out[0:7]}]
set ring_scan_in  [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]

set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_input_delay  {*}$core_outside -max 3000 $core_scan_in
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_output_delay {*}$core_outside -max 3000 $core_scan_out

set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
set_input_delay  {*}$ring_outside -max 3000 $ring_scan_in
set_output_delay {*}$ring_outside -min 0    $ring_scan_out
set_output_delay {*}$ring_outside -max 3000 $ring_scan_out
