# =============================================================================
# clock_trim.tcl    Last setup misses mended by threshold voltage swaps
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/clock_trim.tcl
# Environment: IN_DB, IN_SPEF, OUT_DB, SDC_FUNC, LIB_SLOW, LIB_FAST,
# PLATFORM_DIR, REPORT_DIR, CLOCK_TRIM_SETUP_PS, CLOCK_TRIM_SWAPS,
# HOLD_MARGIN_PS, SRAM_CLOCK_LEAD_PS
#
# A stage on the rerouted database, after the post-route repair. In run r21
# setup missed by 5.6 ps at SS in bank 0's W3 loop after the reroute, where
# the repair's estimate before it read +1.2 ps, and every cell of that path
# was already at the fastest threshold voltage. The launch register's clock
# arrived 59.6 ps after the capture register's, through two branches of the
# bank's gated tree. What is left is the clock: a branch cell that only the
# launch register's clock passes is moved to a faster threshold voltage, or
# one that only the capture register's clock passes to a slower one. A cell
# of another threshold voltage has the same layout and pins (plan, repair
# after routing), so no wire changes, the extracted parasitics stay valid
# and the database needs no new route. The failing paths' own registers and
# data cells may also move to a faster threshold voltage: in run r23 the
# clock moves stopped at -0.42 ps on bank 2's write-back loop, whose data
# cells were all SLVT and whose two registers LVT.
#
# Each round reads the paths that miss CLOCK_TRIM_SETUP_PS at either corner,
# tries every such move on their unshared clock branches, and keeps the one
# that gives the best worst setup slack, provided that the worst hold slack
# stays at HOLD_MARGIN_PS or, where it is already below, does not fall, and
# that no bank's SRAM clock lead leaves SRAM_CLOCK_LEAD_PS (or moves further
# from it). It ends
# when setup meets the target, when no move gains, or after CLOCK_TRIM_SWAPS
# moves. Cells of the SRAM branches are the SRAM lead trim's and are left
# alone.

set start_time [clock milliseconds]
file mkdir $::env(REPORT_DIR)

read_db $::env(IN_DB)
set block [ord::get_db_block]

proc elapsed {start} {
  return [format "%.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# =============================================================================
# Timing setup, as in the post-route repair
# =============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
foreach library $::env(LIB_SLOW) {
  read_liberty -corner ss $library
}
foreach library $::env(LIB_FAST) {
  read_liberty -corner ff $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Every net is routed and extracted, so the SPEF alone gives the parasitics.
# With the placement estimate loaded as well, as in the repair, the estimate
# follows each swap and gives the swapped cell's nets placement parasitics:
# a swap and its undo then did not give back the same slack (-59.8 ps
# before, -66.6 ps after, in a trial on run r22's clock tree database).
read_spef -corner ss $::env(IN_SPEF)
read_spef -corner ff $::env(IN_SPEF)

# The constraints come after the parasitics, for the port budgets' reference
# register (as in the repair)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/free_test_inputs.tcl
source flow/change_order_ties.tcl
free_change_order_ties
source flow/sram_trim.tcl

namespace eval clock_trim {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

proc clock_trim::figures {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# The clock input of a clock tree cell, or "" for any other cell
proc clock_trim::clock_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master_name]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master_name]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# The clock tree cells between a register's clock pin and the clock port,
# nearest first
proc clock_trim::branch {inst} {
  set cells {}
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] eq "CLK"} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    return ""
  }
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      break
    }
    lappend cells $driver
  }
  return $cells
}

proc clock_trim::next_master {master_name direction} {
  variable faster
  variable slower
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name - base flavor]} {
    return ""
  }
  set ladder [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $ladder $flavor]} {
    return ""
  }
  set next ${base}_ASAP7_75t_[dict get $ladder $flavor]
  if {[get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

# Each bank's SRAM clock lead at SS: its registers' mean arrival less its
# SRAM clock pins' mean arrival, as the SRAM lead trim takes it
proc clock_trim::leads {} {
  set block [ord::get_db_block]
  worst_slack -max
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    if {[regexp {^g_bank\[(\d+)\]\.} [get_full_name $pin] - bank]} {
      dict lappend registers $bank [::sram_trim::arrival_ps $pin]
    }
  }
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_bank\[(\d+)\]\.} $name - bank]} {
      error "macro $name belongs to no bank"
    }
    foreach pin_name {rclk wclk} {
      dict lappend srams $bank [::sram_trim::arrival_ps [sta::find_pin $name/$pin_name]]
    }
  }
  set result {}
  for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $registers $bank] || ![dict exists $srams $bank]} {
      error "bank $bank has no registers or SRAM clock pins for the lead"
    }
    lappend result [expr {[::sram_trim::mean [dict get $registers $bank]]
                          - [::sram_trim::mean [dict get $srams $bank]]}]
  }
  return $result
}

# A lead inside the band must stay inside, and one outside it must not move
# further away
proc clock_trim::leads_kept {before after} {
  lassign $::env(SRAM_CLOCK_LEAD_PS) low high
  foreach old $before new $after {
    set old_miss [expr {max(0.0, $low - $old, $old - $high)}]
    set new_miss [expr {max(0.0, $low - $new, $new - $high)}]
    if {$new_miss > $old_miss + 0.01} {
      return 0
    }
  }
  return 1
}

proc clock_trim::register_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Moves of the unshared clock branches of the worst paths that miss the
# target, one path an endpoint, and of their registers and data cells to a
# faster threshold voltage. With the worst 200, a round on run r22's
# routed database took about four minutes for some 50 trials.
proc clock_trim::candidates {target_ps} {
  set moves [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $target_ps \
               -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set launch  [register_of [get_property $path startpoint]]
    set capture [register_of [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set launch_branch  [branch $launch]
    set capture_branch [branch $capture]
    foreach {cells other direction} [list $launch_branch $capture_branch faster \
                                          $capture_branch $launch_branch slower] {
      foreach inst $cells {
        if {$inst in $other || [string match sram_clock_* [$inst getName]]} {
          continue
        }
        set next [next_master [[$inst getMaster] getName] $direction]
        if {$next ne ""} {
          dict set moves "[$inst getName] $next" [list $inst $next]
        }
      }
    }
    set path_cells [list $launch $capture]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ni $path_cells && ![[$inst getMaster] isBlock]} {
          lappend path_cells $inst
        }
      }
    }
    foreach inst $path_cells {
      set next [next_master [[$inst getMaster] getName] faster]
      if {$next ne ""} {
        dict set moves "[$inst getName] $next" [list $inst $next]
      }
    }
  }
  return [dict values $moves]
}

proc clock_trim::swap {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# =============================================================================
# Trim
# =============================================================================

set target_ps   $::env(CLOCK_TRIM_SETUP_PS)
set hold_margin $::env(HOLD_MARGIN_PS)
set max_swaps   $::env(CLOCK_TRIM_SWAPS)

set figures_before [clock_trim::figures]
set leads_before   [clock_trim::leads]
set leads          $leads_before
set report [open $::env(REPORT_DIR)/clock_trim.rpt w]
puts $report [format "%-5s %-56s %-26s %10s %10s %10s %6s" round cell master setup_ps tns_ps hold_ps tried]
lassign $figures_before setup tns hold
puts $report [format "%-5s %-56s %-26s %10.2f %10.1f %10.2f %6s" 0 - - $setup $tns $hold -]

set swaps 0
set tried_total 0
set lead_refusals 0
set lead_seconds 0.0
set stop_reason "setup at target"
while {$setup < $target_ps} {
  if {$swaps >= $max_swaps} {
    set stop_reason "swap limit"
    break
  }
  set hold_floor [expr {min($hold, $hold_margin)}]
  set gains {}
  set tried 0
  set round_figures [clock_trim::figures]
  foreach move [clock_trim::candidates $target_ps] {
    lassign $move inst next
    set master_name [[$inst getMaster] getName]
    clock_trim::swap $inst $next
    lassign [clock_trim::figures] trial_setup trial_tns trial_hold
    clock_trim::swap $inst $master_name
    incr tried
    if {$trial_hold < $hold_floor || $trial_setup <= $setup + 0.05} {
      continue
    }
    lappend gains [list $inst $next $trial_setup $trial_tns $trial_hold]
  }
  incr tried_total $tried

  # The swaps and their undoing must give back the same timing, or the
  # trials judged nothing
  foreach value [clock_trim::figures] expected $round_figures {
    if {abs($value - $expected) > 0.01} {
      error "the trials did not restore the timing: $value against $expected"
    }
  }
  if {[llength $gains] == 0} {
    set stop_reason "no move gains"
    break
  }

  # The best gain first, the total negative slack breaking ties; a move
  # that takes an SRAM lead out of its band is undone and the next tried,
  # three at most
  set gains [lsort -real -decreasing -index 3 $gains]
  set gains [lsort -real -decreasing -index 2 $gains]
  set taken ""
  foreach gain [lrange $gains 0 2] {
    lassign $gain inst next
    set master_name [[$inst getMaster] getName]
    clock_trim::swap $inst $next
    set lead_start [clock milliseconds]
    set leads_now [clock_trim::leads]
    set lead_seconds [expr {$lead_seconds + ([clock milliseconds] - $lead_start) / 1000.0}]
    if {[clock_trim::leads_kept $leads $leads_now]} {
      set taken $gain
      break
    }
    clock_trim::swap $inst $master_name
    incr lead_refusals
  }
  if {$taken eq ""} {
    set stop_reason "the best moves take an SRAM lead out of its band"
    break
  }
  set leads $leads_now
  incr swaps
  lassign [clock_trim::figures] setup tns hold
  puts $report [format "%-5d %-56s %-26s %10.2f %10.1f %10.2f %6d" $swaps [$inst getName] $next \
                  $setup $tns $hold $tried]
  flush $report
}

set leads_after [clock_trim::leads]
puts $report ""
puts $report [format "%-24s %s" stop $stop_reason]
puts $report [format "%-24s %d" clock_trim_swaps $swaps]
puts $report [format "%-24s %d" moves_tried $tried_total]
puts $report [format "%-24s %d" refused_for_leads $lead_refusals]
puts $report [format "%-24s %.1f s" lead_reads $lead_seconds]
puts $report [format "%-24s %s" leads_before [join [lmap lead $leads_before {format %.1f $lead}] " "]]
puts $report [format "%-24s %s" leads_after [join [lmap lead $leads_after {format %.1f $lead}] " "]]
puts $report [format "%-24s %.2f ps" setup_wns_before [lindex $figures_before 0]]
puts $report [format "%-24s %.2f ps" setup_wns_after $setup]
puts $report [format "%-24s %.1f ps" setup_tns_after $tns]
puts $report [format "%-24s %.2f ps" hold_wns_before [lindex $figures_before 2]]
puts $report [format "%-24s %.2f ps" hold_wns_after $hold]
puts $report [format "%-24s %s s" clock_trim_stage [elapsed $start_time]]
close $report

write_db $::env(OUT_DB)
exit 0
