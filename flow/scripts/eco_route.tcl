# -----------------------------------------------------------------------------
# eco_route.tcl : routing and fill after a revision's edit
# -----------------------------------------------------------------------------
# Sourced by the revision script once its edit is placed, inside the session
# that began the incremental global route.

# =============================================================================
# Global and detailed routing of the touched nets
# =============================================================================
eco_destroy_wires
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/7_2_eco_route.odb

# =============================================================================
# Fill
# =============================================================================
# Only the gaps round the edit are empty, so the fillers go there alone
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
