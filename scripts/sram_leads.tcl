# =============================================================================
# sram_leads.tcl    SRAM clock lead over each bank's registers, final database
# =============================================================================
#
# openroad -exit -no_init scripts/sram_leads.tcl
# Environment: IN_DB, IN_SPEF, LIB_SLOW, SDC_FUNC, PLATFORM_DIR,
# SRAM_CLOCK_LEAD_PS (band in ps), OUT_REPORT
#
# The plan asks every bank's SRAM clock pins to see core_clk 25 to 30 ps
# before the bank's registers at SS (plan, clocking). The clock tree stage
# trims the leads on placement estimates; this check measures them on the
# final database with its extracted parasitics, as the mean arrival of the
# bank's registers less the mean arrival of its six SRAM clock pins, each
# taken midway between early and late as the port budgets take them. It
# fails when a lead is outside the band or a bank has no register or SRAM.

read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss
foreach library $::env(LIB_SLOW) {
  read_liberty -corner ss $library
}
read_spef -corner ss $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

lassign $::env(SRAM_CLOCK_LEAD_PS) lead_low lead_high

# The arrivals are read from the timing graph, which a slack query builds
puts [format "setup_wns_ss %.1f ps" [worst_slack -max]]

proc arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk ss]} {
    error "no core_clk arrival at [get_full_name $pin]: $times"
  }
  return [sta::time_sta_ui [dict get $times core_clk ss]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set registers [dict create]
set srams     [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^g_bank\[(\d+)\]\.} $name - bank]} {
    continue
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  dict lappend registers $bank [arrival_ps $pin]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_bank\[(\d+)\]\.} $name - bank]} {
    error "macro $name belongs to no bank"
  }
  foreach pin_name {rclk wclk} {
    dict lappend srams $bank [arrival_ps [sta::find_pin $name/$pin_name]]
  }
}

set report  [open $::env(OUT_REPORT) w]
set outside 0
puts $report [format "%-5s %-12s %-12s %-10s %s" bank registers_ps sram_ps lead_ps pins]
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $registers $bank] || ![dict exists $srams $bank]} {
    puts $report "bank $bank: registers or SRAM clock pins not found"
    incr outside
    continue
  }
  set register_ps [mean [dict get $registers $bank]]
  set sram_ps     [mean [dict get $srams $bank]]
  set lead        [expr {$register_ps - $sram_ps}]
  set verdict [expr {$lead >= $lead_low && $lead <= $lead_high ? "" : "outside $lead_low to $lead_high ps"}]
  if {$verdict ne ""} {
    incr outside
  }
  puts $report [format "%-5d %-12.1f %-12.1f %-10.1f %d %s" $bank $register_ps $sram_ps $lead \
    [llength [dict get $srams $bank]] $verdict]
}
close $report
set handle [open $::env(OUT_REPORT)]
puts -nonewline [read $handle]
close $handle
if {$outside > 0} {
  puts "sram_leads: FAIL $outside of 8 banks outside $lead_low to $lead_high ps at SS"
  exit 1
}
puts "sram_leads: PASS every bank's lead within $lead_low to $lead_high ps at SS"
