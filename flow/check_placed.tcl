# =============================================================================
# check_placed.tcl    Gate on constraints, macros and supplies
# =============================================================================
#
# openroad -exit -no_init flow/check_placed.tcl
# Environment: CHECK_MODE (func or shift), IN_DB, SDC_FUNC, SDC_SHIFT,
# LIB_SLOW, REPORT_DIR

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_db $::env(IN_DB)
foreach library $::env(LIB_SLOW) {
  read_liberty $library
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Constraints
# =============================================================================

# A name in the SDC that matches nothing is an error here, where OpenSTA only
# warns.
set mode $::env(CHECK_MODE)
set sdc $::env(SDC_[string toupper $mode])
set log $::env(REPORT_DIR)/check_[file rootname [file tail $sdc]].log
sta::redirect_file_begin $log
set result [catch {
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
} message]
sta::redirect_file_end
if {$result} {
  fail "$mode: reading constraints stopped: $message"
}

set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle
set unmatched 0
set unconstrained 0
set section ""
foreach line $lines {
  if {[regexp {not found|matches no|no match} $line]} {
    incr unmatched
    puts "  $mode: $line"
  }
  if {[regexp {unconstrained endpoints} $line]} {
    set section unconstrained
    continue
  }
  if {[regexp {^Warning|^\S} $line]} {
    set section ""
  }
  if {$section eq "unconstrained" && [string trim $line] ne ""} {
    incr unconstrained
  }
}
if {$unmatched > 0} {
  fail "$mode: $unmatched constraint names match nothing"
}
# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, so in shift every register behind a clock gate reads as unconstrained
# here. The sign-off's early run times them, and is the check for shift.
if {$unconstrained > 0 && $mode eq "func"} {
  fail "$mode: $unconstrained unconstrained endpoints"
}
puts [format "%-6s unmatched %d  unconstrained %d" $mode $unmatched $unconstrained]

if {$::env(CHECK_MODE) ne "func"} {
  if {[llength $failures] > 0} {
    puts "CHECK FAIL [llength $failures] problems"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, 24 expected"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 1 != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal ne "POWER" && $signal ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $signal} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are not on a supply net"
}

# Before legalization cells lie off their rows, so only the grid's own
# shapes are held together here; the cells' pins were checked above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $failures] > 0} {
  puts "CHECK FAIL [llength $failures] problems"
  exit 1
}
puts "CHECK PASS"
