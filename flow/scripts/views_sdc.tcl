# -----------------------------------------------------------------------------
# views_sdc.tcl : constraints of one mode, resolved on the layout
# -----------------------------------------------------------------------------
# Run with VIEWS_DB, VIEWS_DIR, VIEWS_MODE, VIEWS_SDC, VIEWS_SLOW_LIBS and
# VIEWS_FAST_LIBS set. Both sign-off corners are read, so that the port
# budgets refer to the register nearest the mean clock arrival at each.
set views_dir $::env(VIEWS_DIR)

define_corners ss ff
foreach library $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner ff $library
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
read_spef -corner ss $views_dir/${top}_ss.spef
read_spef -corner ff $views_dir/${top}_ff.spef

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set sdc_file $views_dir/${top}_$::env(VIEWS_MODE).sdc
write_sdc $sdc_file

# The outside driver is named without the library of the corner that wrote
# it, so that a session with any one corner finds the cell
set handle [open $sdc_file]
set constraints [read $handle]
close $handle
set handle [open $sdc_file w]
puts -nonewline $handle [regsub -all { -library \S+ -lib_cell} $constraints { -lib_cell}]
close $handle
