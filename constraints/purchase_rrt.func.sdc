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
