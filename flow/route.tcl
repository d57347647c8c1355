# =============================================================================
# route.tcl    Global routing and repair, detailed routing, DRC count
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/route.tcl
# Environment: ROUTE_STEP (global or detail), IN_DB, OUT_DB, SDC_FUNC,
# LIB_SLOW, LIB_FAST, PLATFORM_DIR, REPORT_DIR, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER, ROUTE_LAYER_ADJUSTMENTS,
# ROUTE_ITERATIONS, PORT_BUFFER, ROUTE_SLEW_MARGIN, REPAIR_CAP_MARGIN,
# ROUTE_SETUP_MARGIN_PS, ROUTE_HOLD_MARGIN_PS, REPAIR_TNS

set step       $::env(ROUTE_STEP)
set start_time [clock milliseconds]
file mkdir $::env(REPORT_DIR)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc elapsed {start} {
  return [format "%.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc peak_memory_gb {} {
  set handle [open /proc/[pid]/status]
  set status [read $handle]
  close $handle
  regexp {VmHWM:\s+(\d+)} $status - kilobytes
  return [format "%.1f" [expr {$kilobytes / 1048576.0}]]
}

# =============================================================================
# Global routing
# =============================================================================

if {$step eq "global"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners ss ff
  foreach library $::env(LIB_SLOW) {
    read_liberty -corner ss $library
  }
  foreach library $::env(LIB_FAST) {
    read_liberty -corner ff $library
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  source flow/free_test_inputs.tcl
  source flow/change_order_ties.tcl
  free_change_order_ties

  # The first flop of each chain sits deep in its clock tree, and there the
  # extraction gave 31 ps less hold from scan_in[0] than the global route
  # (run r13). Hold from the scan inputs is repaired with 30 ps more here.
  set_input_delay {*}$::core_outside -min -30 [get_ports {scan_in[0:7]}]
  set_input_delay {*}$::ring_outside -min -30 [get_ports {scan_in[8]}]

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer share
    set_global_routing_layer_adjustment $layer $share
  }

  # The router stops with an error on overflow. Its congestion table goes to
  # the report and the congestion map beside it, and the routed database is
  # kept for the map.
  set report_file $::env(REPORT_DIR)/route_global.rpt
  set congestion_file $::env(REPORT_DIR)/route_congestion.rpt
  set step_start [clock milliseconds]
  set failed [catch {
    tee -file $report_file {
      global_route -congestion_report_file $congestion_file \
        -congestion_iterations 50 -verbose
    }
  } message]
  set route_seconds [elapsed $step_start]
  if {$failed} {
    write_db [regsub {\.odb(\.part)?$} $::env(OUT_DB) _failed.odb]
    error "global routing overflow, see $report_file and $congestion_file: $message"
  }

  proc figures {} {
    return [list \
      setup_wns_ss [format "%.1f ps" [worst_slack -max]] \
      setup_tns_ss [format "%.1f ps" [total_negative_slack -max]] \
      hold_wns     [format "%.1f ps" [worst_slack -min]] \
      hold_tns     [format "%.1f ps" [total_negative_slack -min]] \
      slew_pins    [sta::max_slew_violation_count] \
      cap_pins     [sta::max_capacitance_violation_count]]
  }

  estimate_parasitics -global_routing
  set figures_routed [figures]
  set cells_before [llength [$block getInsts]]

  # ---------------------------------------------------------------------------
  # Input port buffers
  # ---------------------------------------------------------------------------
  #
  # An input that reaches anything but a buffer or the data, scan or scan
  # enable pin of a flip-flop gets a buffer beside its pin, so that the
  # block's input load is one known cell. A reset synchronizer's reset pin
  # counts as logic here.

  proc direct_load {iterm} {
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin_name    [[$iterm getMTerm] getName]
    if {[regexp {^BUF} $master_name]} {
      return 1
    }
    return [expr {[regexp {^(DFF|SDF)} $master_name] && $pin_name in {D SI SE}}]
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # insert_buffer legalizes each buffer through the detailed placer, which
  # stops with a floating point exception until a detailed_placement has
  # set it up in this session. The placement is already legal, so that
  # run moves nothing.
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  global_route -start_incremental

  set buffered_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    set needs_buffer 0
    foreach iterm [$net getITerms] {
      if {![direct_load $iterm]} {
        set needs_buffer 1
      }
    }
    if {!$needs_buffer} {
      continue
    }
    set port_name [$bterm getName]
    set base_name [regsub -all {[^A-Za-z0-9_]} $port_name _]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -location [list $x $y] -buffer_name input_buffer_$base_name \
      -net_name ${base_name}_buffered
    lappend buffered_ports $port_name
  }

  # ---------------------------------------------------------------------------
  # Repair on global-route parasitics
  # ---------------------------------------------------------------------------
  #
  # Slew, capacitance, setup and hold are repaired here, with margins over
  # what the global route's wires give, so that the detailed route starts
  # with timing met and the routed design needs no new wires.

  estimate_parasitics -global_routing
  set step_start [clock milliseconds]
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  set design_seconds [elapsed $step_start]

  set step_start [clock milliseconds]
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) \
    -repair_tns $::env(REPAIR_TNS) -verbose
  set setup_seconds [elapsed $step_start]

  set step_start [clock milliseconds]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -verbose
  set hold_seconds [elapsed $step_start]

  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_connect

  set step_start [clock milliseconds]
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_repair_congestion.rpt
  set incremental_seconds [elapsed $step_start]

  estimate_parasitics -global_routing
  set figures_repaired [figures]

  set report [open $report_file a]
  puts $report ""
  puts $report [format "%-24s %s s at %d threads" global_route $route_seconds [ord::thread_count]]
  puts $report [format "%-24s 0" overflow]
  puts $report [format "%-24s %16s %16s" figure routed repaired]
  foreach {name value} $figures_routed {
    puts $report [format "%-24s %16s %16s" $name $value [dict get $figures_repaired $name]]
  }
  puts $report [format "%-24s %s" buffered_ports [expr {[llength $buffered_ports] ? $buffered_ports : "none"}]]
  puts $report [format "%-24s %d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
  puts $report [format "%-24s %s s" repair_design $design_seconds]
  puts $report [format "%-24s %s s" repair_setup $setup_seconds]
  puts $report [format "%-24s %s s" repair_hold $hold_seconds]
  puts $report [format "%-24s %s s" global_route_incremental $incremental_seconds]
  puts $report [format "%-24s %s s" route_global_stage [elapsed $start_time]]
  puts $report [format "%-24s %s GB" peak_memory [peak_memory_gb]]
  close $report
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end >> $report_file
  report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report_file
  report_checks -path_delay max -scenes ss -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 >> $report_file
}

# =============================================================================
# Detailed routing and antennas
# =============================================================================
#
# The technology LEF carries no antenna rules, so the check finds nothing on
# this kit. Where it does, jumpers to a higher layer repair the nets and the
# router runs again.

if {$step eq "detail"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # With the M1 to M2 rail cuts on a 1 um pitch the route peaks near 31 GB
  # at 8 threads (run r12). Passes after the fourth work only where
  # violations are left, so they are short.
  set drc_file $::env(REPORT_DIR)/route_drc.rpt
  set route_arguments [list -output_drc $drc_file -drc_report_iter_step 1 \
                         -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]

  set step_start [clock milliseconds]
  detailed_route {*}$route_arguments
  set route_seconds [elapsed $step_start]

  set antenna_file $::env(REPORT_DIR)/route_antennas.rpt
  set antenna_nets [check_antennas -report_file $antenna_file]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_arguments
    set antenna_nets [check_antennas -report_file $antenna_file]
  }

  set report [open $::env(REPORT_DIR)/route_detail.rpt w]
  puts $report [format "%-24s %s s at %d threads" detailed_route $route_seconds [ord::thread_count]]
  puts $report [format "%-24s %s s" route_detail_stage [elapsed $start_time]]
  puts $report [format "%-24s %d" drc_violations [drt::detailed_route_num_drvs]]
  puts $report [format "%-24s %d" antenna_nets $antenna_nets]
  puts $report [format "%-24s %s GB" peak_memory [peak_memory_gb]]
  close $report
}

write_db $::env(OUT_DB)
