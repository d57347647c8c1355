# =============================================================================
# repair.tcl    Post-route ECO on the extracted routing
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/repair.tcl
# Environment: REPAIR_STEP (extract, repair or route), IN_DB, IN_SPEF, OUT_DB,
# OUT_SPEF, IN_DRC, SDC_FUNC, LIB_SLOW, LIB_FAST, PLATFORM_DIR, REPORT_DIR,
# RCX_RULES, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER,
# ROUTE_LAYER_ADJUSTMENTS, PORT_BUFFER, REPAIR_SLEW_MARGIN,
# REPAIR_CAP_MARGIN, REPAIR_SETUP_MARGIN_PS, REPAIR_TNS, HOLD_MARGIN_PS,
# REPAIR_HOLD_SWAP_SETUP_PS, REPAIR_ROUTE_ITERATIONS, SRAM_CLOCK_LEAD_PS,
# SRAM_CLOCK_LEAD_AIM_PS

set step       $::env(REPAIR_STEP)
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
# Extraction
# =============================================================================
#
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the repair reads its SPEF.

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT_SPEF)
  exit 0
}

# =============================================================================
# Incremental detailed route
# =============================================================================
#
# The router runs in a session of its own on the repaired database, whose
# guides cover the nets that the repair step opened. In the same session as
# the timing data and both corners' parasitics, it went past the machine's
# 47 GB in run r10.

if {$step eq "route"} {
  set open_nets 0
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }

  # The router's first pass sweeps the whole die, about half an hour at
  # this size, so it runs only when the repair opened nets.
  set detail_seconds 0.0
  set violations 0
  if {$open_nets > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set drc_file $::env(REPORT_DIR)/repair_drc.rpt
    set route_log $::env(REPORT_DIR)/repair_route_passes.log
    set step_start [clock milliseconds]

    # In its incremental mode the router's first three passes each visit
    # every clip of the die, about half an hour a pass at this size (run
    # r12), however few nets are open. The open nets are routed in the first
    # such pass alone. The passes after it work only on clips with
    # violations, with the clip sizes and costs of the router's own schedule
    # from its fourth pass on (route shape 8, marker 32).
    proc route_open_nets {drc_file passes} {
      detailed_route -output_drc $drc_file -single_step_dr -verbose 1
      drt::detailed_route_step_drt 7 0 3 8 0 8 0.95 3 1
      set schedule {
        {7  0 8  8 32 16} {7 -1 8  8 32 16} {7 -2 8  8 32 16} {7 -3 8  8 32 16}
        {7 -4 8  8 32 16} {7 -5 8  8 32 16} {7 -6 8  8 32 16} {7  0 8 16 32 24}
        {7 -1 8 16 32 24} {7 -2 8 16 32 24} {7 -3 8 16 32 24} {7 -4 8 16 32 24}
        {7 -5 8 16 32 32} {7 -6 8 16 32 32} {7  0 8 32 32 32} {7 -1 8 32 32 32}
        {7 -2 8 32 32 80} {7 -3 8 32 32 80} {7 -4 8 32 32 80} {7 -6 8 32 32 80}
      }
      foreach pass [lrange $schedule 0 [expr {$passes - 2}]] {
        if {[drt::detailed_route_num_drvs] == 0} {
          break
        }
        lassign $pass size offset maze_iterations shape_cost marker_cost fixed_cost
        drt::detailed_route_step_drt $size $offset $maze_iterations $shape_cost \
          $marker_cost $fixed_cost 0.95 0 0
      }
      drt::step_end
    }

    # The router can stop with DRT-1231 on a pin of a routed net that repair
    # left alone, finding no access point for it among the wires around it
    # (run r15). The router then keeps its memory, so the net's wires are
    # removed, the database is saved in place of this step's input and the
    # session ends with status 3, for make to start the route again.
    set route_command [list route_open_nets $drc_file $::env(REPAIR_ROUTE_ITERATIONS)]
    if {[catch {tee -file $route_log $route_command} message]} {
      set handle [open $route_log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {![string match *DRT-1231* $message] || $pins eq {}} {
        error $message
      }
      set handle [open $::env(REPORT_DIR)/repair_access_nets.txt a]
      foreach {- pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
          error "DRT-1231 on $pin_name, whose net is not found"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts $handle "[$net getName] $pin_name"
      }
      close $handle
      write_db $::env(IN_DB)
      exit 3
    }
    set detail_seconds [elapsed $step_start]
    set violations [drt::detailed_route_num_drvs]
  }
  write_db $::env(OUT_DB)

  set report [open $::env(REPORT_DIR)/repair_route.rpt w]
  puts $report [format "%-24s %d" open_nets $open_nets]
  set access_nets 0
  if {[file exists $::env(REPORT_DIR)/repair_access_nets.txt]} {
    set handle [open $::env(REPORT_DIR)/repair_access_nets.txt]
    set access_nets [llength [split [string trim [read $handle]] \n]]
    close $handle
  }
  puts $report [format "%-24s %d" nets_opened_for_access $access_nets]
  puts $report [format "%-24s %s s" detailed_route $detail_seconds]
  puts $report [format "%-24s %d" drc_violations $violations]
  puts $report [format "%-24s %s GB" peak_memory [peak_memory_gb]]
  close $report
  exit 0
}

# =============================================================================
# Timing setup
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

# The extracted parasitics replace the placement estimate on every routed
# net, and nets that repair changes are estimated from placement. Any
# repair_timing on the routed design turns the resizer to estimates from
# the global route's guides, which need not form a tree from every driver,
# and repair_design then stopped with RSZ-0074 (run r13). Both are set again
# after the threshold voltage swaps, which change no net.
proc read_extracted_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner ss $::env(IN_SPEF)
  read_spef -corner ff $::env(IN_SPEF)
}
read_extracted_parasitics

# The constraints come after the parasitics, because the port budgets name
# the register nearest the mean clock arrival when they are read. Read
# before, on placement estimates, they put the inputs' reference at FF at
# 241.4 ps on r20's repaired database against 227.3 ps read after, and the
# repair met hold from the fabric_time inputs that sign-off then found
# 9.4 ps short (run r20).
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/free_test_inputs.tcl
source flow/change_order_ties.tcl
free_change_order_ties

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

proc figures {} {
  return [list \
    setup_wns [format "%.1f ps" [worst_slack -max]] \
    setup_tns [format "%.1f ps" [total_negative_slack -max]] \
    hold_wns  [format "%.1f ps" [worst_slack -min]] \
    hold_tns  [format "%.1f ps" [total_negative_slack -min]] \
    slew_pins [sta::max_slew_violation_count] \
    cap_pins  [sta::max_capacitance_violation_count]]
}

set figures_before [figures]

# Placement and connections before repair
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The global router's callbacks follow every cell change from here on, and
# a swap made before its incremental mode is started stops the session
# with a segmentation fault (run r13).
global_route -start_incremental

# SRAM clock leads on the extracted routing, by threshold voltage swaps of
# the branch cells, before any timing repair reads the SRAM paths
source flow/sram_trim.tcl
set step_start [clock milliseconds]
set sram_trim_swaps [sram_trim::trim $::env(REPORT_DIR)/repair_sram_leads.rpt]
# The swaps leave the resizer's parasitics in a state that repair_timing
# refuses (EST-0104, tried on run r20's routed database), so the estimate
# and the extraction are read again.
if {$sram_trim_swaps > 0} {
  read_extracted_parasitics
}
set sram_trim_seconds [elapsed $step_start]
set figures_trimmed [figures]

# =============================================================================
# Threshold voltage swaps
# =============================================================================
#
# A cell of another threshold voltage has the same layout, so setup is first
# repaired by swaps alone, which need no new wires. The swap sequence alone
# still sized two cells up and swapped the pins of 24 in run r19, so every
# other move is turned off.

set step_start [clock milliseconds]
if {[worst_slack -max] < $::env(REPAIR_SETUP_MARGIN_PS)} {
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) \
    -repair_tns $::env(REPAIR_TNS) -verbose
}
set swap_seconds [elapsed $step_start]

# =============================================================================
# Hold by slower threshold voltages
# =============================================================================
#
# Hold misses that the extraction shows are first mended in the same way,
# by moving cells of each failing path to the next slower flavor. Flops,
# clock gates, macros and clock tree cells are left alone, and a cell is
# taken only with REPAIR_HOLD_SWAP_SETUP_PS of setup slack to spare.

proc slower_flavor {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name - base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master_name - base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set step_start [clock milliseconds]
set hold_swaps 0
set hold_rounds 0
while {[worst_slack -min] < 0 && $hold_rounds < 5} {
  incr hold_rounds

  # The paths are read in full before any swap, since a swap leaves the
  # timing paths found before it invalid.
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 \
                  -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} $master_name] || [drives_clock $inst]} {
        continue
      }
      if {[slower_flavor $master_name] ne ""} {
        dict set candidates [$inst getName] [get_full_name $pin]
      }
    }
  }

  set taken 0
  dict for {inst_name pin_name} $candidates {
    set inst [$block findInst $inst_name]
    set slower [slower_flavor [[$inst getMaster] getName]]
    if {[get_property [get_pins $pin_name] slack_max] < $::env(REPAIR_HOLD_SWAP_SETUP_PS)} {
      continue
    }
    replace_cell [get_cells -of_objects [get_pins $pin_name]] [lindex [get_lib_cells */$slower] 0]
    incr taken
  }
  if {$taken == 0} {
    break
  }
  incr hold_swaps $taken
}
set hold_swap_seconds [elapsed $step_start]

set swapped_insts 0
foreach inst [$block getInsts] {
  lassign [dict get $placed_before [$inst getName]] master_name
  if {[[$inst getMaster] getName] ne $master_name} {
    incr swapped_insts
  }
}
set figures_swapped [figures]

# The wire repair below runs only for what the swaps left, or for
# violations that the detailed route left.
proc clean {figures} {
  return [expr {[string trimright [dict get $figures setup_wns] " ps"] >= 0
                && [string trimright [dict get $figures hold_wns] " ps"] >= 0
                && [dict get $figures slew_pins] == 0
                && [dict get $figures cap_pins] == 0}]
}

# A marker against an obstruction (a port pin beside a reserved M7 track in
# run r13) cannot be mended by routing the net again, so only markers
# between nets call for the wire repair. The others stay in the report.
set route_markers 0
set obstruction_markers 0
set handle [open $::env(IN_DRC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    if {[string match *obstruction* $line]} {
      incr obstruction_markers
    } else {
      incr route_markers
    }
  }
}
close $handle

if {[clean $figures_swapped] && $route_markers == 0} {
  write_db $::env(OUT_DB)
  set report [open $::env(REPORT_DIR)/repair.rpt w]
  puts $report [format "%-24s %16s %16s %16s" figure before trimmed swapped]
  foreach {name value} $figures_before {
    puts $report [format "%-24s %16s %16s %16s" $name $value [dict get $figures_trimmed $name] \
                    [dict get $figures_swapped $name]]
  }
  puts $report ""
  puts $report [format "%-24s %d" sram_trim_swaps $sram_trim_swaps]
  puts $report [format "%-24s %d" cells_swapped $swapped_insts]
  puts $report [format "%-24s %d in %d rounds" hold_swaps $hold_swaps $hold_rounds]
  puts $report [format "%-24s %d" route_markers $route_markers]
  puts $report [format "%-24s %d" obstruction_markers $obstruction_markers]
  puts $report [format "%-24s %d" nets_rerouted 0]
  puts $report [format "%-24s %s s" sram_trim $sram_trim_seconds]
  puts $report [format "%-24s %s s" vt_swap $swap_seconds]
  puts $report [format "%-24s %s s" vt_swap_hold $hold_swap_seconds]
  puts $report [format "%-24s %s s" repair_stage [elapsed $start_time]]
  puts $report [format "%-24s %s GB" peak_memory [peak_memory_gb]]
  close $report
  exit 0
}

read_extracted_parasitics

# =============================================================================
# Input port buffers
# =============================================================================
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

# =============================================================================
# Slew, capacitance, setup and hold
# =============================================================================

# Slew and capacitance are repaired only where the extraction shows pins
# over the limits; in run r20 none was, and repair_design buffered two nets
# within its margins on the routed design.
set step_start [clock milliseconds]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
}
set design_seconds [elapsed $step_start]

# No buffer is removed here: the removal merges the routes of the two nets,
# and where a routed net's guides do not end at the buffer's pin the global
# router stops the session (GRT-0703, run r20, at the first move).
# Should the router stop it all the same, the stage goes on with the
# setup that the swaps reached, and its report names the error.
set step_start [clock milliseconds]
set setup_error ""
if {[catch {repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) \
               -repair_tns $::env(REPAIR_TNS) -skip_buffer_removal -verbose} message]} {
  set setup_error $message
  puts "setup repair stopped: $message"
}
set setup_seconds [elapsed $step_start]

set step_start [clock milliseconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set hold_seconds [elapsed $step_start]

set figures_repaired [figures]

# =============================================================================
# Legalization of new and changed cells
# =============================================================================
#
# Every cell that repair left alone is locked while the new and resized
# cells are legalized, so that no routed cell moves, and is given its old
# status back afterwards.

# A cell that changed only its threshold voltage keeps its place and
# wires: the kit's three flavors of a cell differ in their implant layers
# alone, so the trim and swaps above, and the swaps of repair_timing,
# open no net.
proc vt_base {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "" base
  return $base
}

set changed_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $placed_before $name] master_name x y status
  if {[vt_base [[$inst getMaster] getName]] ne [vt_base $master_name]} {
    lappend changed_insts $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# =============================================================================
# Incremental routing
# =============================================================================
#
# A net is routed again when its pins changed, when a cell on it was added,
# resized or moved, or when it is named in a violation of the detailed
# route. The router then works on those nets and the violations left.

set reroute_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute_nets $name $net
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute_nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    lassign [dict get $placed_before $name] master_name x y status
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute_nets [$net getName] $net
        }
      }
    }
  }
}

set violation_nets 0
set handle [open $::env(IN_DRC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute_nets [$net getName]]} {
        dict set reroute_nets [$net getName] $net
        incr violation_nets
      }
    }
  }
}
close $handle

dict for {name net} $reroute_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set step_start [clock milliseconds]
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/repair_congestion.rpt
set global_seconds [elapsed $step_start]

write_db $::env(OUT_DB)

# =============================================================================
# Report
# =============================================================================
#
# Slacks before repair are from the extracted parasitics, and after it from
# those parasitics with estimates for the repaired nets. The final stage
# extracts the repaired routing again.

set report [open $::env(REPORT_DIR)/repair.rpt w]
puts $report [format "%-24s %16s %16s %16s %16s" figure before trimmed swapped repaired]
foreach {name value} $figures_before {
  puts $report [format "%-24s %16s %16s %16s %16s" $name $value [dict get $figures_trimmed $name] \
                  [dict get $figures_swapped $name] [dict get $figures_repaired $name]]
}
puts $report ""
puts $report [format "%-24s %d" sram_trim_swaps $sram_trim_swaps]
puts $report [format "%-24s %d" cells_swapped $swapped_insts]
puts $report [format "%-24s %d in %d rounds" hold_swaps $hold_swaps $hold_rounds]
puts $report [format "%-24s %s" buffered_ports [expr {[llength $buffered_ports] ? $buffered_ports : "none"}]]
puts $report [format "%-24s %d" cells_changed [llength $changed_insts]]
puts $report [format "%-24s %d" nets_rerouted [dict size $reroute_nets]]
puts $report [format "%-24s %d" nets_from_violations $violation_nets]
puts $report [format "%-24s %s s" sram_trim $sram_trim_seconds]
puts $report [format "%-24s %s s" repair_design $design_seconds]
puts $report [format "%-24s %s s" repair_setup $setup_seconds]
puts $report [format "%-24s %s" setup_repair_error [expr {$setup_error eq "" ? "none" : [string map {"\n" " "} $setup_error]}]]
puts $report [format "%-24s %s s" repair_hold $hold_seconds]
puts $report [format "%-24s %s s" global_route $global_seconds]
puts $report [format "%-24s %s s" repair_stage [elapsed $start_time]]
puts $report [format "%-24s %s GB" peak_memory [peak_memory_gb]]
close $report
