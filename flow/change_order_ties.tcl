# =============================================================================
# change_order_ties.tcl    The change order's tie outputs timed as variables
# =============================================================================
#
# The frozen RTL holds the hole threshold, its read-back and write enable,
# and each bank's report path in tie cells, which the change order's ECO
# replaces by register outputs (plan section 11). As constants the ties
# disable the compare arcs of every bank's W3 loop, and run r19's final
# database read -44.1 ps there with the ties as variables, against -2.45 ps
# as built (design review section 8, row E1). The ECO moves no frozen cell,
# so the frozen flow closes these paths already: every repair step times
# the ties' outputs as logic don't-cares. Global placement marks the ties
# with the boolean property below when it gives each load a tie of its own;
# the final report and sign-off time the frozen design as built.

set ::change_order_property change_order_tie

# Synthesized names of the change order's tie cells
set ::change_order_tie_pattern \
  {^(u_registers\.u_threshold_tie|u_registers\.u_threshold_access_tie|g_bank\\?\[[0-7]\\?\]\.u_bank\.u_path_tie)\.}

# Load pins of the change order's ties, as instance and pin names, read
# before the ties are split
proc change_order_loads {} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]
        || ![regexp $::change_order_tie_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
    }
  }
  return $loads
}

# Marks the tie that drives each of the loads, once the ties are split
proc mark_change_order_ties {loads} {
  set block [ord::get_db_block]
  set marked 0
  foreach load $loads {
    lassign $load inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set tie NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
      }
    }
    if {$tie eq "NULL"} {
      error "load $inst_name/$pin_name of the change order is driven by no tie cell"
    }
    if {[odb::dbBoolProperty_find $tie $::change_order_property] eq "NULL"} {
      odb::dbBoolProperty_create $tie $::change_order_property 1
      incr marked
    }
  }
  return $marked
}

# Sets the outputs of the marked ties as logic don't-cares. A database
# without marked ties that drive loads is an error, never a silent skip.
proc free_change_order_ties {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst $::change_order_property] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no tie of the change order is marked in the database"
  }
  set_logic_dc $pins
  puts "change_order_tie_outputs [llength $pins] set as logic don't-cares"
}
