# =============================================================================
# place.tcl    Global placement, repair, detailed placement, SS timing
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/place.tcl
# Environment: PLACE_STEP (global or detail), PLACE_REPAIR_TNS, IN_DB, OUT_DB, SDC_FUNC,
# LIB_SLOW, PLATFORM_DIR, REPORT_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

set step $::env(PLACE_STEP)
file mkdir $::env(REPORT_DIR)

read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_SLOW) {
  read_liberty $library
}
read_sdc $::env(SDC_FUNC)
source flow/free_test_inputs.tcl
source flow/change_order_ties.tcl
if {$step ne "global"} {
  free_change_order_ties
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair uses only cells that synthesis may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc elapsed {start} {
  return [format "%.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# =============================================================================
# Global placement
# =============================================================================

if {$step eq "global"} {

  # Tie cells
  #
  # Synthesis leaves one tie cell for each constant, and the tie high drives
  # every write-mask pin of the 24 macros. Each load gets a tie of its own
  # beside it before the placer spreads them.
  set tie_ports {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName] - kind]} {
      dict set tie_ports [$master getName] [expr {$kind eq "HI" ? "H" : "L"}]
    }
  }
  set change_order_loads [change_order_loads]
  dict for {tie_master port} $tie_ports {
    set library [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$tie_master/$port
  }
  puts "change_order_ties [mark_change_order_ties $change_order_loads] for [llength $change_order_loads] loads"
  free_change_order_ties

  # Target density
  #
  # The placer pads every cell by one site on either side, which keeps the
  # M1 pins of neighbours apart. With the padding counted, cells take the
  # share below of the row area; the macros and their keep-outs hold the rest
  # of the core. The target sits 0.2 above that share, so that each bank's
  # logic gathers beside its macros instead of spreading over its zone.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set padded_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isFixed]} {
      set padded_area [expr {$padded_area
                             + double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
    }
  }
  set row_share [expr {$padded_area / $row_area}]
  set density   [expr {min(0.85, $row_share + 0.20)}]

  # The placer's timing-driven iterations rebuffer every net of the design,
  # about 15 ms a driver (half an hour an iteration at 130,000 cells). The
  # nets are held dont_touch through global placement, so that the iterations
  # only weight the critical nets. repair_design follows in the detail step.
  # Nets that were dont_touch before, such as the scan input tie, stay so.
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  # The channel mouths carry no soft blockages, because global routing of the
  # placed design found no overflow there, or anywhere on M2 to M7.
  set start [clock milliseconds]
  global_placement -timing_driven -routability_driven \
    -density $density -pad_left 1 -pad_right 1
  set seconds [elapsed $start]

  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set report [open $::env(REPORT_DIR)/place_global.rpt w]
  puts $report [format "%-20s %.3f" row_share $row_share]
  puts $report [format "%-20s %.3f" target_density $density]
  puts $report [format "%-20s %s s at %d threads" global_placement $seconds [ord::thread_count]]
  close $report
}

# =============================================================================
# Repair and detailed placement
# =============================================================================

if {$step eq "detail"} {
  set start [clock milliseconds]

  estimate_parasitics -placement
  repair_design

  set_placement_padding -global -left 1 -right 1
  detailed_placement

  # Tied fanout stages
  #
  # The resizer leaves nets of a constant alone, and synthesis fanned the
  # tied hole threshold out to every bank through small gates, one of which
  # reached 551 ps of slew against the 320 ps limit in run r19. Each inverter
  # or buffer behind a tie cell with more than four loads drives them through
  # a strong buffer beside it.
  set tie_stages 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach tie_output [$inst getITerms] {
      if {![$tie_output isOutputSignal] || [$tie_output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$tie_output getNet] getITerms] {
        set stage [$load getInst]
        if {[$load isOutputSignal] || ![regexp {^(INV|BUF)} [[$stage getMaster] getName]]} {
          continue
        }
        foreach stage_output [$stage getITerms] {
          if {![$stage_output isOutputSignal] || [$stage_output getNet] eq "NULL"} {
            continue
          }
          set stage_net [$stage_output getNet]
          if {[llength [$stage_net getITerms]] - 1 > 4} {
            insert_buffer -net [$stage_net getName] -buffer_cell BUFx6f_ASAP7_75t_L \
              -buffer_name tie_stage_buffer_$tie_stages -net_name tie_stage_net_$tie_stages
            incr tie_stages
          }
        }
      }
    }
  }
  puts "tie_stage_buffers $tie_stages"

  # Setup repair by sizing, Vt swap and buffering, on the legal placement
  # and its wire estimates. The clock tree stage repairs again with real
  # clock arrivals.
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -verbose
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect

  set seconds [elapsed $start]

  # ---------------------------------------------------------------------------
  # Timing at SS
  # ---------------------------------------------------------------------------

  estimate_parasitics -placement

  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [area_of $inst]}]
    } else {
      set cell_area [expr {$cell_area + [area_of $inst]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report_file $::env(REPORT_DIR)/place_timing.rpt
  set report [open $report_file w]
  puts $report [format "%-20s %.1f um2" cell_area $cell_area]
  puts $report [format "%-20s %.1f um2" macro_area $macro_area]
  puts $report [format "%-20s %.1f um2" core_area $core_area]
  puts $report [format "%-20s %.1f %%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "%-20s %s s at %d threads" repair_and_detail $seconds [ord::thread_count]]
  puts $report [format "%-20s %.1f ps" setup_wns [worst_slack -max]]
  puts $report [format "%-20s %.1f ps" setup_tns [total_negative_slack -max]]
  close $report

  report_wns >> $report_file
  report_tns >> $report_file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end >> $report_file
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORT_DIR)/place_design_rules.rpt

  # ---------------------------------------------------------------------------
  # Static IR drop at SS
  # ---------------------------------------------------------------------------
  #
  # Each macro is charged its full-load estimate of 3 mW, the logic its power
  # at the default activity. Tie outputs are set still, because at the default
  # activity the scan input tie alone switched 0.3 mW into its 19,000 loads
  # and made a false hot spot of 19 mV. The grid is fed over the whole of its
  # M9 pins. The platform gives M8 and M9 no resistance, so the extraction
  # rules' values stand in.

  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_net_voltage -net VDD -voltage 0.63
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power 3e-3
    }
  }
  set ties [get_cells -filter "ref_name =~ TIE*"]
  set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] \
    -activity 0 -duty 0
  sta::redirect_file_append_begin $report_file
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL \
      -voltage_file $::env(REPORT_DIR)/place_ir_$net.csv
  }
  sta::redirect_file_end
}

# Tie cells and repair buffers added here need their supply pins joined
global_connect

write_db $::env(OUT_DB)

# The placed DEF feeds the layout check and the layout picture
if {$step eq "detail"} {
  write_def [regsub {\.odb(\.part)?$} $::env(OUT_DB) .def]
}
