# ============================================================================
# purchase_rrt.func.sdc    Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888  [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan flops capture their D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets and clock gates work, no test bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] purchase_rrt.shared.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports are static in functional mode. They are bounded like the other
# asynchronous inputs instead of being cut, so their paths keep a limit.
set_max_delay 888 -ignore_clock_latency -from [get_ports scan_in]
# Static scan input: no hold requirement in functional mode.
set_false_path -hold -from [get_ports scan_in]
# Static scan output: bounded like the scan inputs.
set_max_delay 888 -ignore_clock_latency -to [get_ports scan_out]
# Static scan output: no hold requirement in functional mode.
set_false_path -hold -to [get_ports scan_out]
