# =============================================================================
# sram_trim.tcl    SRAM clock leads trimmed on the extracted routing
# =============================================================================
#
# Sourced by repair.tcl in its repair step, once the extracted parasitics
# and the constraints are read and the global router follows cell changes.
# Environment: SRAM_CLOCK_LEAD_PS, SRAM_CLOCK_LEAD_AIM_PS.
#
# The plan asks every bank's SRAM clock pins to see core_clk 25 to 30 ps
# before the bank's registers at SS (plan, clocking). The clock tree stage
# sets the leads on placement estimates, 24.5 to 27.8 ps in run r20, and the
# final extraction of that run read 14.7 to 36.6 ps: the routed clock wires
# move the registers and the SRAM pins by different amounts in each bank.
#
# Here each bank's branch cells (its delay stages, its driver and its three
# leaves) move to a faster or slower threshold voltage. A cell of another
# threshold voltage has the same layout and pins, so no wire changes and the
# extracted parasitics stay valid. One leaf moves two of the six pins, the
# driver or a delay stage all six, so a step moves a lead by about 2 to 8 ps.
# Each step takes the single move that brings the lead nearest the middle of
# the aim band; a bank stops when its lead is inside the aim band or when no
# move brings it nearer. The registers' arrivals do not depend on the
# branch and are read once.

# The next flavor towards a faster or a slower cell
namespace eval sram_trim {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

# Arrival at SS midway between early and late, as the port budgets and the
# sram_leads check take it. The property query brings the arrivals up to
# the pin's level after a cell change.
proc sram_trim::arrival_ps {pin} {
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk ss]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times core_clk ss]]
}

proc sram_trim::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The next threshold voltage of a master in a direction, or "" at the end
proc sram_trim::next_master {master_name direction} {
  variable faster
  variable slower
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name - base flavor]} {
    return ""
  }
  set ladder [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $ladder $flavor]} {
    return ""
  }
  set next [dict get $ladder $flavor]
  if {[get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

proc sram_trim::swap {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# Trims every bank and writes its report; returns the number of swaps.
proc sram_trim::trim {report_file} {
  set block [ord::get_db_block]
  lassign $::env(SRAM_CLOCK_LEAD_PS) lead_low lead_high
  lassign $::env(SRAM_CLOCK_LEAD_AIM_PS) aim_low aim_high
  set target [expr {($aim_low + $aim_high) / 2.0}]

  # Register clock pins of each bank, macros left out; the slack query
  # brings every arrival up to date first.
  worst_slack -max
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    if {[regexp {^g_bank\[(\d+)\]\.} [get_full_name $pin] - bank]} {
      dict lappend registers $bank [arrival_ps $pin]
    }
  }

  # SRAM clock pins and branch cells of each bank
  set srams  [dict create]
  set branch [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^g_bank\[(\d+)\]\.} $name - bank]} {
        error "macro $name belongs to no bank"
      }
      foreach pin_name {rclk wclk} {
        dict lappend srams $bank [sta::find_pin $name/$pin_name]
      }
    } elseif {[regexp {^sram_clock_(?:delay|leaf)_(\d+)_\d+$} $name - bank]
              || [regexp {^sram_clock_driver_(\d+)$} $name - bank]} {
      dict lappend branch $bank $inst
    }
  }

  set report [open $report_file w]
  puts $report [format "%-5s %-12s %-10s %-10s %-6s %s" bank registers_ps lead_before lead_after swaps cells]
  set total_swaps 0
  set outside 0
  for {set bank 0} {$bank < 8} {incr bank} {
    foreach table {registers srams branch} {
      if {![dict exists [set $table] $bank]} {
        error "bank $bank has no $table for the SRAM clock trim"
      }
    }
    set register_ps [mean [dict get $registers $bank]]
    set lead_of [list apply {{register_ps pins} {
      set times {}
      foreach pin $pins {
        lappend times [::sram_trim::arrival_ps $pin]
      }
      return [expr {$register_ps - [::sram_trim::mean $times]}]
    }} $register_ps [dict get $srams $bank]]
    set lead [{*}$lead_of]
    set lead_before $lead
    set moved {}
    while {$lead < $aim_low || $lead > $aim_high} {
      # A short lead means the SRAM pins see the clock too late: faster cells
      set direction [expr {$lead < $aim_low ? "faster" : "slower"}]
      set best ""
      set best_miss [expr {abs($lead - $target)}]
      foreach inst [dict get $branch $bank] {
        set master_name [[$inst getMaster] getName]
        set next [next_master $master_name $direction]
        if {$next eq ""} {
          continue
        }
        swap $inst $next
        set trial [{*}$lead_of]
        swap $inst $master_name
        set miss [expr {abs($trial - $target)}]
        if {$miss < $best_miss} {
          set best [list $inst $next $trial]
          set best_miss $miss
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst next lead
      swap $inst $next
      lappend moved "[$inst getName]:[string range $next [string last _ $next]+1 end]"
      incr total_swaps
    }
    set lead [{*}$lead_of]
    if {$lead < $lead_low || $lead > $lead_high} {
      incr outside
    }
    puts $report [format "%-5d %-12.1f %-10.1f %-10.1f %-6d %s" $bank $register_ps $lead_before \
      $lead [llength $moved] [join $moved " "]]
  }
  puts $report [format "%-24s %d" sram_trim_swaps $total_swaps]
  puts $report [format "%-24s %d of 8" sram_leads_outside $outside]
  close $report
  return $total_swaps
}
