# ============================================================================
# check_placed_unmatched.sdc    Bad input: a constraint that matches nothing
# ============================================================================

source constraints/purchase_rrt.func.sdc

set_input_delay -clock core_clk -max 100 [get_ports desc2_valid]
