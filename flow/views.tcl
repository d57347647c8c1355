# =============================================================================
# views.tcl    Hand-off timing models, netlist and constraints
# =============================================================================
#
# openroad -exit -no_init -threads 4 flow/views.tcl
# Environment: VIEW_STEP (liberty, netlist or sdc), VIEW_CORNER, LIB_VIEW,
# SDC_MODE, IN_DB, IN_SPEF, OUT_FILE, SDC_FUNC, LIB_SLOW, PLATFORM_DIR,
# FILL_CELLS, DESIGN

set step $::env(VIEW_STEP)

read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# =============================================================================
# Timing model of one corner
# =============================================================================
#
# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow clock-to-output, which hides hold
# misses at the chip level. The model is written without the input driver
# of the block's constraints, since the chip times its own drivers.

if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  foreach library $::env(LIB_VIEW) {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $::env(IN_SPEF)
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc $::env(SDC_FUNC)
  write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner \
    -cell_name $::env(DESIGN) $::env(OUT_FILE)
}

# =============================================================================
# Netlist
# =============================================================================

if {$step eq "netlist"} {
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_FILE)
}

# =============================================================================
# Constraints of one mode
# =============================================================================
#
# The port budgets are written resolved against the routed clock trees, as
# the chip reads them without the project's own procedures.

if {$step eq "sdc"} {
  foreach library $::env(LIB_SLOW) {
    read_liberty $library
  }
  read_spef $::env(IN_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_MODE)
  write_sdc -no_timestamp $::env(OUT_FILE)
}
