# -----------------------------------------------------------------------------
# views_timing.tcl : Liberty timing model of one corner
# -----------------------------------------------------------------------------
# Run with VIEWS_DB, VIEWS_DIR, VIEWS_CORNER, VIEWS_LIBS, VIEWS_SDC and
# VIEWS_OUTPUT set. Only the corner's own libraries are read, so that no
# model can take the delays of another corner.
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
read_spef $views_dir/${top}_$corner.spef

# -----------------------------------------------------------------------------
# Constraints behind the clock tree
# -----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the
# constraints look up only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Figures for the integration notes
# -----------------------------------------------------------------------------
report_clock_latency
report_checks -path_delay max -to [get_ports $::env(VIEWS_OUTPUT)] -format full_clock_expanded
report_checks -path_delay min -to [get_ports $::env(VIEWS_OUTPUT)] -format full_clock_expanded

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
