# =============================================================================
# cts.tcl    Clock trees, SRAM clock branches, setup and hold repair
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/cts.tcl
# Environment: IN_DB, OUT_DB, SDC_FUNC, LIB_SLOW, LIB_FAST, PLATFORM_DIR,
# REPORT_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER,
# CTS_BUFFERS, CTS_ROOT_BUFFER, SRAM_CLOCK_DRIVER, SRAM_CLOCK_DRIVER_TRIMS,
# SRAM_CLOCK_DELAY, SRAM_CLOCK_TRUNKS, SRAM_CLOCK_LEAF, SRAM_CLOCK_LEAF_SIZES,
# SRAM_CLOCK_LEAD_PS, SRAM_CLOCK_LEAD_AIM_PS, CTS_REPAIR_TNS, HOLD_MARGIN_PS,
# SCAN_ENABLE

set start_time [clock milliseconds]
file mkdir $::env(REPORT_DIR)

read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold is repaired at FF while setup is repaired at SS, so both corners are
# loaded in this session.
define_corners ss ff
foreach library $::env(LIB_SLOW) {
  read_liberty -corner ss $library
}
foreach library $::env(LIB_FAST) {
  read_liberty -corner ff $library
}
read_sdc $::env(SDC_FUNC)
source flow/change_order_ties.tcl
free_change_order_ties

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um, the average of all layers.
# The tree is routed on M4 and above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc elapsed {start} {
  return [format "%.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# =============================================================================
# Tie cells
# =============================================================================
#
# Before the chains are stitched, every scan input hangs on one tie cell. The
# global router spent over half an hour a pass on that 21,858-pin net, so each
# load gets a tie of its own beside it, as placement gives the other ties.
# With stitched chains no tie net is left with more than one load.

set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 2} {
      $net setDoNotTouch 0
      dict set tie_ports [$master getName] [[$iterm getMTerm] getName]
    }
  }
}
dict for {tie_master port} $tie_ports {
  set library [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$tie_master/$port
}

# =============================================================================
# SRAM clock pins
# =============================================================================
#
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. Their clock pins are taken off core_clk here and
# get a branch of their own per bank once the register tree is built.

set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^g_bank\[(\d+)\]\.} [plain [$inst getName]] - bank]} {
    error "macro [plain [$inst getName]] belongs to no bank"
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {[plain [[$iterm getNet] getName]] ne "core_clk"} {
      error "[plain [$iterm getName]] is not on core_clk"
    }
    $iterm disconnect
    dict lappend sram_pins $bank $iterm
  }
}

# =============================================================================
# Clock trees
# =============================================================================
#
# One run builds both trees, core_clk from its north pin and ring_clk from its
# own. The tree builder takes its dummy loads from every loaded Liberty, and
# with the FF corner loaded it picks cells that have no master (CTS-0118), so
# the trees are built without dummy loads.

set step_start [clock milliseconds]
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
set tree_seconds [elapsed $step_start]

set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# =============================================================================
# Clock arrivals
# =============================================================================
#
# Arrivals are taken midway between early and late at each corner, as the
# port budgets take them, through the procedures that the SDC loads.

proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of each bank, macros left out
set bank_registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  if {[regexp {^g_bank\[(\d+)\]\.} [get_full_name $pin] - bank]} {
    dict lappend bank_registers $bank $pin
  }
}

proc bank_arrival_ps {bank corner} {
  set times {}
  foreach pin [dict get $::bank_registers $bank] {
    lappend times [arrival_ps $pin $corner]
  }
  return [mean $times]
}

proc sram_arrival_ps {bank corner} {
  set times {}
  foreach iterm [dict get $::sram_pins $bank] {
    lappend times [arrival_ps [sta::find_pin [$iterm getName]] $corner]
  }
  return [mean $times]
}

# =============================================================================
# SRAM clock branches
# =============================================================================
#
# Each bank's six SRAM clock pins hang on one driver, which feeds a leaf
# buffer beside each of the bank's three macros. One driver on all six pins,
# spread over 67 um, gave them 280 ps of slew at SS.
#
# The branch taps the latest ungated core_clk tree net near the bank that
# still leaves the pins early enough, and the lead over the bank's registers
# is then trimmed by delay buffers between tap and driver. The taps lie 20
# to 40 ps apart, too coarse for the 5 ps window. Taps stay on the ungated
# tree, because the bank's clock gate closes while writes are due.

lassign $::env(SRAM_CLOCK_LEAD_PS) lead_low lead_high
lassign $::env(SRAM_CLOCK_LEAD_AIM_PS) aim_low aim_high
set lead_target    [expr {($aim_low + $aim_high) / 2.0}]
set driver_master  [$db findMaster $::env(SRAM_CLOCK_DRIVER)]
set leaf_master    [$db findMaster $::env(SRAM_CLOCK_LEAF)]
set delay_master   [$db findMaster $::env(SRAM_CLOCK_DELAY)]
set trunk_masters  {}
foreach name $::env(SRAM_CLOCK_TRUNKS) {
  lappend trunk_masters [$db findMaster $name]
}
set sizes          [llength $trunk_masters]
set most_stages    8

# Ungated tree nets, walked from the clock port through the tree's buffers
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc driver_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a buffer in the channel beside the macro's pin edge, clear of its
# keep-out, with a further gap from the edge
proc place_beside {inst macro y gap} {
  set box  [$macro getBBox]
  set halo [[$macro getHalo] xMax]
  lassign [centre [[$macro findITerm rclk] getBBox]] pin_x
  set clearance [expr {$halo + $::dbu / 2 + $gap}]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + $clearance}]
  } else {
    set x [expr {[$box xMin] - $clearance - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The delay buffers stand at the tap, so that the tap net only gains a short
# stub, and a trunk buffer after them drives the wire to the bank. A setting
# counts up in delay: each step is the next smaller trunk buffer, and past
# the smallest, one more delay buffer with the largest trunk buffer. Trunk
# sizes below BUFx4 were left out, as each step down there added up to 25 ps
# on the longer wires. The driver's size stays fixed, since its input load on
# the wire makes its own delay vary both ways.
proc apply_setting {bank setting} {
  set state  [dict get $::bank_state $bank]
  set driver [dict get $state driver]
  foreach stage [dict get $state stages] {
    set net [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
  set count [expr {1 + $setting / $::sizes}]
  set trunk [lindex $::trunk_masters [expr {$::sizes - 1 - $setting % $::sizes}]]

  lassign [dict get $state tap] previous - tap_x tap_y
  set stages {}
  for {set index 1} {$index <= $count} {incr index} {
    set master [expr {$index == $count ? $trunk : $::delay_master}]
    set stage [odb::dbInst_create $::block $master sram_clock_delay_${bank}_$index]
    $stage setSourceType TIMING
    $stage setLocation $tap_x $tap_y
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $::block sram_clock_${bank}_delay_$index]
    $net setSigType CLOCK
    [$stage findITerm A] connect $previous
    [$stage findITerm Y] connect $net
    lappend stages $stage
    set previous $net
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $previous
  dict set ::bank_state $bank stages  $stages
  dict set ::bank_state $bank setting $setting
}

# Ungated tree nets with their driver's position and output pin
set taps {}
foreach tree_net $tree_nets {
  set output [driver_output $tree_net]
  if {$output ne {}} {
    lappend taps [list $tree_net [sta::find_pin [$output getName]] \
                    {*}[centre [[$output getInst] getBBox]]]
  }
}

# The latest tap that leaves the pins more than the lead early, given the
# branch delay at the first setting, looked for near the branch first and
# then further out. Only a tap within reach of the delay chain counts at
# first: in run r10 the nearest early tap of bank 4 was about 70 ps earlier
# than the longest chain could make up. The rest of the lead is then made up
# by delay.
set tap_reach_ps 60.0

proc choose_tap {bank branch_delay} {
  set latest [expr {[bank_arrival_ps $bank ss] - $::lead_high - 5 - $branch_delay}]
  lassign [centre [[dict get $::bank_state $bank driver] getBBox]] driver_x driver_y
  foreach reach [list $::tap_reach_ps inf] {
    foreach radius {60 120 240 480} {
      set best {}
      set best_arrival {}
      foreach tap $::taps {
        lassign $tap - pin x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $radius * $::dbu} {
          continue
        }
        set arrival [arrival_ps $pin ss]
        if {$arrival > $latest || $latest - $arrival > $reach} {
          continue
        }
        if {$best eq {} || $arrival > $best_arrival} {
          set best $tap
          set best_arrival $arrival
        }
      }
      if {$best ne {}} {
        return $best
      }
    }
  }
  error "no ungated tree net arrives early enough for the SRAM clock branch of bank $bank"
}

set bank_state [dict create]

dict for {bank iterms} $sram_pins {
  set macros {}
  foreach iterm $iterms {
    dict lappend macros [$iterm getInst] $iterm
  }
  set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$bank]
  $driver setSourceType TIMING
  set trunk [odb::dbNet_create $block sram_clock_$bank]
  $trunk setSigType CLOCK
  [$driver findITerm Y] connect $trunk

  set pin_ys {}
  set leaves {}
  set index 0
  dict for {macro pins} $macros {
    lassign [centre [[lindex $pins 0] getBBox]] - y
    lappend pin_ys $y
    set leaf [odb::dbInst_create $block $leaf_master sram_clock_leaf_${bank}_$index]
    $leaf setSourceType TIMING
    lappend leaves $leaf
    place_beside $leaf $macro $y 0
    set net [odb::dbNet_create $block sram_clock_${bank}_$index]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    [$leaf findITerm A] connect $trunk
    foreach iterm $pins {
      $iterm connect $net
    }
    incr index
  }
  set middle_y [lindex [lsort -integer $pin_ys] [expr {[llength $pin_ys] / 2}]]
  place_beside $driver [lindex [dict keys $macros] 0] $middle_y [$leaf_master getWidth]

  dict set bank_state $bank [dict create driver $driver leaves $leaves tap {} stages {} \
    setting 0 step_ps 4.0 lead {} best {}]
}

# First the branch delay at the first setting, from a trial tap, then the
# tap that it calls for
estimate_parasitics -placement
worst_slack -max
foreach pass {trial chosen} {
  dict for {bank state} $bank_state {
    set delay [expr {$pass eq "trial" ? 100.0 : [dict get $state branch_delay]}]
    dict set bank_state $bank tap [choose_tap $bank $delay]
    apply_setting $bank 0
  }
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  dict for {bank state} $bank_state {
    set sram [sram_arrival_ps $bank ss]
    dict set bank_state $bank branch_delay [expr {$sram - [arrival_ps [lindex [dict get $state tap] 1] ss]}]
    dict set bank_state $bank lead [expr {[bank_arrival_ps $bank ss] - $sram}]
  }
}

# Then the setting, searched between the settings known to be too early and
# too late, from the measured lead and the delay of one step
set last_setting [expr {$sizes * $most_stages - 1}]
dict for {bank state} $bank_state {
  dict set bank_state $bank early -1
  dict set bank_state $bank late [expr {$last_setting + 1}]
}
for {set round 1} {$round <= 10} {incr round} {
  set open 0
  dict for {bank state} $bank_state {
    set lead    [dict get $state lead]
    set setting [dict get $state setting]
    set miss    [expr {abs($lead - $lead_target)}]
    if {[dict get $state best] eq {} || $miss < [lindex [dict get $state best] 1]} {
      dict set bank_state $bank best [list $setting $miss]
    }
    if {$lead > $aim_high && $setting == $last_setting && ![dict exists $state retapped]} {
      # Early even with the longest chain: a later tap, and the search anew
      dict set bank_state $bank retapped 1
      dict set bank_state $bank tap [choose_tap $bank [dict get $state branch_delay]]
      dict set bank_state $bank early -1
      dict set bank_state $bank late [expr {$last_setting + 1}]
      dict set bank_state $bank best {}
      apply_setting $bank 0
      incr open
      continue
    } elseif {$lead > $aim_high} {
      dict set bank_state $bank early [expr {max($setting, [dict get $state early])}]
    } elseif {$lead < $lead_low && $setting == 0} {
      # Late even without added delay: an earlier tap, and the search anew
      set tap_arrival [arrival_ps [lindex [dict get $state tap] 1] ss]
      set delay [expr {[bank_arrival_ps $bank ss] - $lead - $tap_arrival}]
      dict set bank_state $bank tap [choose_tap $bank $delay]
      dict set bank_state $bank early -1
      dict set bank_state $bank late [expr {$last_setting + 1}]
      dict set bank_state $bank best {}
      apply_setting $bank 0
      incr open
      continue
    } elseif {$lead < $aim_low && $setting == 0} {
      # Within the limits without added delay, which an earlier tap would
      # only trade for a longer chain
      continue
    } elseif {$lead < $aim_low} {
      dict set bank_state $bank late [expr {min($setting, [dict get $state late])}]
    } else {
      continue
    }
    set low  [expr {[dict get $bank_state $bank early] + 1}]
    set high [expr {[dict get $bank_state $bank late] - 1}]
    if {$low > $high} {
      continue
    }
    set steps [expr {int(round(($lead - $lead_target) / [dict get $state step_ps]))}]
    set next  [expr {max($low, min($high, $setting + $steps))}]
    dict set bank_state $bank previous [list $setting $lead]
    apply_setting $bank $next
    incr open
  }
  if {$open == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  dict for {bank state} $bank_state {
    set lead [expr {[bank_arrival_ps $bank ss] - [sram_arrival_ps $bank ss]}]
    puts [format "SRAM clock branch %s: setting %d, lead %.1f ps at SS" \
      $bank [dict get $state setting] $lead]
    if {[dict exists $state previous]} {
      lassign [dict get $state previous] setting_before lead_before
      set moved [expr {[dict get $state setting] - $setting_before}]
      if {$moved != 0} {
        set step_ps [expr {($lead_before - $lead) / $moved}]
        dict set bank_state $bank step_ps [expr {max(1.0, min(20.0, $step_ps))}]
      }
      dict unset bank_state $bank previous
    }
    dict set bank_state $bank lead $lead
  }
}

# Banks that never entered the aim keep their closest setting
set changed 0
dict for {bank state} $bank_state {
  set lead [dict get $state lead]
  if {($lead < $aim_low || $lead > $aim_high) && [dict get $state best] ne {}
      && [lindex [dict get $state best] 0] != [dict get $state setting]} {
    apply_setting $bank [lindex [dict get $state best] 0]
    incr changed
  }
}
if {$changed > 0} {
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
}

# Fine trim
#
# One chain step moved a lead by up to 12 ps in run r11, against an aim 2 ps
# wide. A bank still outside the aim tries the other driver sizes, at its own
# setting and then at the next setting towards the aim, and keeps the one
# nearest the aim. The trials are not legalized, as only the driver's size
# and the chain at the tap change.
proc measure_leads {} {
  dict for {bank state} $::bank_state {
    dict set ::bank_state $bank lead [expr {[bank_arrival_ps $bank ss] - [sram_arrival_ps $bank ss]}]
  }
}

proc set_driver {bank master} {
  set driver [dict get $::bank_state $bank driver]
  if {[[$driver getMaster] getName] ne [$master getName]} {
    $driver swapMaster $master
  }
}

measure_leads
set trim_masters {}
foreach name $::env(SRAM_CLOCK_DRIVER_TRIMS) {
  lappend trim_masters [$db findMaster $name]
}
set trials [dict create]
dict for {bank state} $bank_state {
  set lead    [dict get $state lead]
  set setting [dict get $state setting]
  if {$lead >= $aim_low && $lead <= $aim_high} {
    continue
  }
  set next [expr {$lead < $aim_low ? $setting - 1 : $setting + 1}]
  set candidates {}
  foreach master $trim_masters {
    lappend candidates [list $setting $master]
  }
  if {$next >= 0 && $next <= $last_setting} {
    foreach master [concat [list $driver_master] $trim_masters] {
      lappend candidates [list $next $master]
    }
  }
  dict set trials $bank [dict create candidates $candidates \
    best [list $setting $driver_master [expr {abs($lead - $lead_target)}]]]
}

while {[dict size $trials] > 0} {
  set tried {}
  dict for {bank trial} $trials {
    set candidates [dict get $trial candidates]
    if {[llength $candidates] == 0} {
      continue
    }
    lassign [lindex $candidates 0] setting master
    dict set trials $bank candidates [lrange $candidates 1 end]
    dict set trials $bank current [list $setting $master]
    if {$setting != [dict get $bank_state $bank setting]} {
      apply_setting $bank $setting
    }
    set_driver $bank $master
    lappend tried $bank
  }
  if {[llength $tried] == 0} {
    break
  }
  estimate_parasitics -placement
  worst_slack -max
  measure_leads
  foreach bank $tried {
    lassign [dict get $trials $bank current] setting master
    set lead [dict get $bank_state $bank lead]
    puts [format "SRAM clock branch %s: setting %d, driver %s, lead %.1f ps at SS" \
      $bank $setting [$master getName] $lead]
    set miss [expr {abs($lead - $lead_target)}]
    if {$miss < [lindex [dict get $trials $bank best] 2]} {
      dict set trials $bank best [list $setting $master $miss]
    }
    if {$lead >= $aim_low && $lead <= $aim_high} {
      dict set trials $bank candidates {}
    }
  }
}

if {[dict size $trials] > 0} {
  dict for {bank trial} $trials {
    lassign [dict get $trial best] setting master
    if {$setting != [dict get $bank_state $bank setting]} {
      apply_setting $bank $setting
    }
    set_driver $bank $master
  }
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  measure_leads
}

# Leaf nudge
#
# Each driver size still moved a lead by 5 to 15 ps in run r11, and bank 4
# ended 0.2 ps above the limit. A lead is the mean over the bank's three
# leaves, so one leaf a size up or down moves it by about a third of that
# leaf's change. A move that takes the lead further from the aim is undone.
set leaf_ladder {}
foreach name $::env(SRAM_CLOCK_LEAF_SIZES) {
  lappend leaf_ladder [$db findMaster $name]
}
set leaf_names {}
foreach master $leaf_ladder {
  lappend leaf_names [$master getName]
}

set nudges [dict create]
dict for {bank state} $bank_state {
  set lead [dict get $state lead]
  if {$lead < $aim_low || $lead > $aim_high} {
    dict set nudges $bank [dict create rejected {} turn 0]
  }
}

for {set round 1} {$round <= 6 && [dict size $nudges] > 0} {incr round} {
  set moved {}
  dict for {bank nudge} $nudges {
    set lead   [dict get $bank_state $bank lead]
    set leaves [dict get $bank_state $bank leaves]
    set step   [expr {$lead > $lead_target ? 1 : -1}]
    for {set tries 0} {$tries < [llength $leaves]} {incr tries} {
      set index [expr {([dict get $nudge turn] + $tries) % [llength $leaves]}]
      set leaf  [lindex $leaves $index]
      set rung  [expr {[lsearch $leaf_names [[$leaf getMaster] getName]] + $step}]
      if {$rung >= 0 && $rung < [llength $leaf_ladder]
          && [list $index $step] ni [dict get $nudge rejected]} {
        break
      }
      set leaf {}
    }
    if {$leaf eq {}} {
      dict unset nudges $bank
      continue
    }
    dict set nudges $bank turn [expr {$index + 1}]
    dict set nudges $bank move [list $index $step [$leaf getMaster] $lead]
    $leaf swapMaster [lindex $leaf_ladder $rung]
    lappend moved $bank
  }
  if {[llength $moved] == 0} {
    break
  }
  estimate_parasitics -placement
  worst_slack -max
  measure_leads
  foreach bank $moved {
    lassign [dict get $nudges $bank move] index step master lead_before
    set lead [dict get $bank_state $bank lead]
    puts [format "SRAM clock branch %s: leaf %d to %s, lead %.1f ps at SS" $bank $index \
      [[[lindex [dict get $bank_state $bank leaves] $index] getMaster] getName] $lead]
    if {abs($lead - $lead_target) >= abs($lead_before - $lead_target)} {
      [lindex [dict get $bank_state $bank leaves] $index] swapMaster $master
      dict set bank_state $bank lead $lead_before
      dict with nudges $bank {
        lappend rejected [list $index $step]
      }
    } elseif {$lead >= $aim_low && $lead <= $aim_high} {
      dict unset nudges $bank
    }
  }
}

detailed_placement
estimate_parasitics -placement
worst_slack -max
measure_leads

# The branch cells stay where they stand from here on. Left free, they moved
# in the legalization after repair, and the leads by up to 4 ps with them.
dict for {bank state} $bank_state {
  foreach inst [concat [dict get $state stages] [dict get $state driver] [dict get $state leaves]] {
    $inst setPlacementStatus FIRM
  }
}

# =============================================================================
# Repair
# =============================================================================
#
# The scan enable and test mode are left free from here on, so that repair
# buffers the enable's net and repairs hold on the shift paths as well. The
# sign-off modes hold them by case analysis again.

unset_case_analysis [get_ports [list $::env(SCAN_ENABLE) test_mode]]

estimate_parasitics -placement
set step_start [clock milliseconds]
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set design_seconds [elapsed $step_start]

estimate_parasitics -placement
set setup_wns_tree [worst_slack -max]
set setup_tns_tree [total_negative_slack -max]

set step_start [clock milliseconds]
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -verbose
set setup_seconds [elapsed $step_start]

set step_start [clock milliseconds]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set hold_seconds [elapsed $step_start]

detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUT_DB)

# =============================================================================
# Report
# =============================================================================

estimate_parasitics -placement

set report_file $::env(REPORT_DIR)/cts.rpt
set report [open $report_file w]
puts $report [format "%-24s %s s at %d threads" tree_build $tree_seconds [ord::thread_count]]
puts $report [format "%-24s %s s" repair_design $design_seconds]
puts $report [format "%-24s %s s" repair_setup $setup_seconds]
puts $report [format "%-24s %s s" repair_hold $hold_seconds]
puts $report [format "%-24s %s s" cts_stage [elapsed $start_time]]
puts $report ""

# Insertion delay and skew over the registers of each clock
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set times [lsort -real $times]
    puts $report [format "%-10s %-3s registers %6d  insertion mean %6.1f  min %6.1f  max %6.1f  skew %6.1f ps" \
      $clock $corner [llength $times] [mean $times] [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}
puts $report ""

# SRAM clock pins against the bank registers
puts $report [format "%-5s %-10s %-10s %-9s %-10s %-10s %-9s %-7s %-20s %-20s %s" \
  bank reg_ss_ps sram_ss_ps lead_ss reg_ff_ps sram_ff_ps lead_ff stages trunk driver tap]
set leads_outside 0
dict for {bank state} $bank_state {
  set values {}
  foreach corner {ss ff} {
    set registers [bank_arrival_ps $bank $corner]
    set sram [sram_arrival_ps $bank $corner]
    lappend values $registers $sram [expr {$registers - $sram}]
  }
  set lead_ss [lindex $values 2]
  if {$lead_ss < $lead_low || $lead_ss > $lead_high} {
    incr leads_outside
  }
  set tap_net [lindex [dict get $state tap] 0]
  set stages [dict get $state stages]
  puts $report [format "%-5s %-10.1f %-10.1f %-9.1f %-10.1f %-10.1f %-9.1f %-7d %-20s %-20s %s" \
    $bank {*}$values [llength $stages] [[[lindex $stages end] getMaster] getName] \
    [[[dict get $state driver] getMaster] getName] [plain [$tap_net getName]]]
}
puts $report [format "%-24s %d of 8" sram_leads_outside $leads_outside]
puts $report ""

puts $report [format "%-24s %d" hold_buffers $hold_buffers]
puts $report [format "%-24s %.1f ps" setup_wns_tree_ss $setup_wns_tree]
puts $report [format "%-24s %.1f ps" setup_tns_tree_ss $setup_tns_tree]
puts $report [format "%-24s %.1f ps" setup_wns_ss [worst_slack -max]]
puts $report [format "%-24s %.1f ps" setup_tns_ss [total_negative_slack -max]]
puts $report [format "%-24s %.1f ps" hold_wns [worst_slack -min]]
puts $report [format "%-24s %.1f ps" hold_tns [total_negative_slack -min]]
close $report

report_clock_skew -scenes ss >> $report_file
report_clock_skew -scenes ff >> $report_file
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORT_DIR)/cts_design_rules.rpt
