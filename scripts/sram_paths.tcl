# =============================================================================
# sram_paths.tcl    Slack of the SRAM macro paths at one corner
# =============================================================================
#
# openroad -exit -no_init scripts/sram_paths.tcl
# Environment: IN_DB, IN_SPEF, LIBRARIES, VIEW_CORNER (ss, tt or ff),
# SDC_FUNC, PLATFORM_DIR, OUT_REPORT
#
# VIEW_CORNER also selects the constraints' SRAM factors for that corner.

set corner $::env(VIEW_CORNER)

read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach library $::env(LIBRARIES) {
  read_liberty -corner $corner $library
}
read_spef -corner $corner $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

set clock_pins {}
set input_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match *clk [get_name $pin]]} {
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
    }
  }
}
if {[llength $clock_pins] != 48 || [llength $input_pins] == 0} {
  error "expected 24 macros with two clock pins each, found [llength $clock_pins] clock pins"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc worst_ps {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path for $args"
  }
  return [get_property $path slack]
}

set handle [open $::env(OUT_REPORT) w]
puts $handle "corner $corner, SRAM factors of role $::sram_role:\
  early $::sram_early, late $::sram_late, setup check $::sram_setup, hold check $::sram_hold"
foreach {name delay args} [list \
    read_setup  max [list -from $clock_pins] \
    read_hold   min [list -from $clock_pins] \
    input_setup max [list -to $input_pins] \
    input_hold  min [list -to $input_pins]] {
  set slack [worst_ps -path_delay $delay {*}$args]
  puts $handle [format "%-12s %8.1f ps" $name $slack]
  puts [format "sram_paths %s %-12s %8.1f ps" $corner $name $slack]
}
close $handle

report_checks -path_delay max -from $clock_pins -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $::env(OUT_REPORT)
report_checks -path_delay max -from $clock_pins -digits 1 >> $::env(OUT_REPORT)
report_checks -path_delay max -to $input_pins -digits 1 >> $::env(OUT_REPORT)
report_checks -path_delay min -to $input_pins -digits 1 >> $::env(OUT_REPORT)
report_checks -path_delay min -from $clock_pins -digits 1 >> $::env(OUT_REPORT)
