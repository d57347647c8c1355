# =============================================================================
# pdn.tcl    Rails, M8 and M9 straps, stacks between reserved M7 tracks
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/pdn.tcl
# Environment: IN_DB, OUT_DB, REPORT_DIR

read_db $::env(IN_DB)
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Zones
# =============================================================================
#
# The macro columns split the rails into five zones. Columns and zones are
# found from the placed macros, so the grid follows the floorplan.

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]

set columns {}
set lower_bank_tops {}
set upper_bank_bottoms {}
set halo_x 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
  set halo_x [expr {max($halo_x, [[$inst getHalo] xMin], [[$inst getHalo] xMax])}]
  if {[$box yMax] < ($core_y0 + $core_y1) / 2} {
    lappend lower_bank_tops [$box yMax]
  } else {
    lappend upper_bank_bottoms [$box yMin]
  }
}
set column_lefts [lsort -integer [dict keys $columns]]

# Straps stay a keep-out's width clear of the rail ends beside the macros
set keep_clear [expr {2 * $halo_x}]
set zones {}
set left $core_x0
foreach column_left $column_lefts {
  lappend zones [list $left [expr {$column_left - $keep_clear}]]
  set left [expr {[dict get $columns $column_left] + $keep_clear}]
}
lappend zones [list $left $core_x1]

# Mid-height channel between the two banks of every column
set channel_bottom [tcl::mathfunc::max {*}$lower_bank_tops]
set channel_top    [tcl::mathfunc::min {*}$upper_bank_bottoms]

# =============================================================================
# M9 positions
# =============================================================================
#
# A strap's via stack carries a single-cut M7 pad, so each M9 strap is one
# minimum-width line centred on the free M7 track just east of a reserved one.
# The other free track of the pair stays open for signals.

set m7          [$tech findLayer M7]
set m7_tracks   [[$block findTrackGrid $m7] getGridX]
set reserved    {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
if {[dict size $reserved] == 0} {
  error "no reserved M7 tracks in the floorplan"
}

set strap_tracks {}
set previous {}
foreach track $m7_tracks {
  if {$previous ne {} && [dict exists $reserved $previous]
      && ![dict exists $reserved $track]} {
    lappend strap_tracks $track
  }
  set previous $track
}

proc nearest_track {x} {
  set best {}
  foreach track $::strap_tracks {
    if {$best eq {} || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  return $best
}

# =============================================================================
# Strap pitch
# =============================================================================
#
# Same-net strap pitch in the logic zones, and strap pairs over each macro
# column, where each strap drops a stack onto every M4 supply stripe of its
# net. At these figures the static drop at SS came to 1.6% at the macros
# and at most 1.2% in the logic, with 3 mW per macro and 97 mW in all, so
# the block keeps about half of its 3% budget.

set strap_width     0.040
set zone_pitch      3.840
set column_pairs    2

set m9_straps {}

proc add_pairs {left right pairs} {
  set step [expr {double($right - $left) / (2 * $pairs)}]
  for {set index 0} {$index < 2 * $pairs} {incr index} {
    set track [nearest_track [expr {$left + ($index + 0.5) * $step}]]
    set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
    lappend ::m9_straps [list $net $track]
  }
}

set zone_report {}
foreach zone $zones {
  lassign $zone left right
  set pairs [expr {max(1, int(floor([um [expr {$right - $left}]] / $zone_pitch)))}]
  add_pairs $left $right $pairs
  lappend zone_report [list [um $left] [um $right] $pairs]
}
foreach column_left $column_lefts {
  set column_right [dict get $columns $column_left]
  add_pairs $column_left $column_right $column_pairs
  lappend zone_report [list [um $column_left] [um $column_right] $column_pairs]
}

# =============================================================================
# M8 positions
# =============================================================================
#
# M8 runs parallel to the rails and cannot reach them. Over a macro its straps
# would cross the macro's M4 supply stripes of both nets, and over a rail they
# would block the stacks of that rail. M8 therefore ties the zones together
# only inside the mid-height channel, where rows run across the whole core,
# with narrow straps that lie midway between two rails.

set m8_width 0.120

foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $core_y0} {
    set row_height [[$row getSite] getHeight]
    break
  }
}

set m8_straps {}
set gap_index [expr {int(ceil(double($channel_bottom - $core_y0) / $row_height)) + 2}]
while {1} {
  set y [expr {$core_y0 + $gap_index * $row_height + $row_height / 2}]
  if {$y > $channel_top - 2 * $row_height} {
    break
  }
  lappend m8_straps [list [expr {[llength $m8_straps] % 2 == 0 ? "VDD" : "VSS"}] $y]
  incr gap_index 4
}

# =============================================================================
# Grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set core_width  [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
foreach strap $m8_straps {
  lassign $strap net y
  add_pdn_stripe -grid core -layer M8 -width $m8_width -nets $net \
    -offset [um [expr {$y - $core_y0}]] -pitch $core_height -number_of_straps 1
}
foreach strap $m9_straps {
  lassign $strap net x
  add_pdn_stripe -grid core -layer M9 -width $strap_width -nets $net \
    -offset [um [expr {$x - $core_x0}]] -pitch $core_width -number_of_straps 1
}

# The cut pitches keep V6 cuts 45 nm apart, where pdngen's default arrays
# leave 34 nm, and V8 cuts on a pitch that streams out clean. The M1 and M2
# rails overlap along their whole length, and the default array put a V1 cut
# every 40 nm, 4.8 million in all. The detailed router holds those shapes for
# every worker of a batch, and at a 1 um pitch its memory at a fifth of the
# first pass fell from 26.8 to 17.2 GB.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {1.0 1.0}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.078 0.078}

pdngen -failed_via_report $::env(REPORT_DIR)/pdn_failed_vias.rpt

# =============================================================================
# Checks
# =============================================================================

set report [open $::env(REPORT_DIR)/pdn.rpt w]
puts $report [format "%-28s %s" m9_strap_width_um $strap_width]
puts $report [format "%-28s %s" m9_zone_pitch_um $zone_pitch]
puts $report [format "%-28s %d" m9_straps [llength $m9_straps]]
puts $report [format "%-28s %d" m8_straps [llength $m8_straps]]
puts $report [format "%-28s %s" m8_band_um [list [um $channel_bottom] [um $channel_top]]]
foreach zone $zone_report {
  lassign $zone left right pairs
  puts $report [format "zone %8.3f %8.3f um  %d VDD and %d VSS straps" $left $right $pairs $pairs]
}
close $report

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/pdn_check_$net.rpt
}

write_db $::env(OUT_DB)
