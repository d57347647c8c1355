# ============================================================================
# report_timing.tcl    Netlist timing at SS with ideal clocks
# ============================================================================

foreach library $::env(LIB_SLOW) {
    read_liberty $library
}
read_verilog $::env(IN_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach instance [get_cells *] {
    set cell [get_lib_cells -of_objects $instance]
    set area [get_property $cell area]
    if {[get_name $cell] eq $::env(MACRO)} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report $::env(OUT_REPORT)
set handle [open $report w]
puts $handle [format "%-16s %10.1f um2" cell_area  $cell_area]
puts $handle [format "%-16s %10.1f um2" macro_area $macro_area]
puts $handle [format "%-16s %10.1f ps" setup_wns [expr {min(0.0, [worst_slack -max])}]]
puts $handle [format "%-16s %10.1f ps" setup_tns [total_negative_slack -max]]
puts $handle [format "%-16s %10.1f ps" hold_wns [expr {min(0.0, [worst_slack -min])}]]
close $handle

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
check_setup -verbose >> $report
