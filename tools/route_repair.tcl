# -----------------------------------------------------------------------------
# route_repair.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------
# Runs after detailed routing (POST_DETAIL_ROUTE_TCL), where the full route is
# saved first as 5_2_route_full.odb. `make route_repair` runs it again alone
# from that database and writes 5_2_route.odb.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_2_route_full.odb 5_1_grt.sdc
} else {
  write_db $::env(RESULTS_DIR)/5_2_route_full.odb
}
set_propagated_clock [all_clocks]
set ::repair_report $::env(REPORTS_DIR)/5_2_route_repair.rpt

# -----------------------------------------------------------------------------
# Timing on extracted wires, both corners
# -----------------------------------------------------------------------------
# The flow sources this file inside a procedure, so the report name is global
proc report_stage {title} {
  set report_file $::repair_report
  set report [open $report_file a]
  puts $report "== $title"
  close $report
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $report_file
  }
  report_checks -path_delay min -scenes fast -group_path_count 1 -fields {capacitance slew} >> $report_file
  set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] \
    -filter "direction == input"]
  report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 3 -format end >> $report_file
  report_tns -max >> $report_file
  report_tns -min >> $report_file
}

file delete -force $::repair_report
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage "full route, extracted"

# -----------------------------------------------------------------------------
# Repair and incremental routing of the touched nets
# -----------------------------------------------------------------------------
# The constraints already keep 5 ps more hold at the macros' inputs, so the
# margin here only covers the step from this extraction to sign-off's.
repair_routed_timing -hold_margin 3 -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -or_seed $::env(OR_SEED) -verbose 1]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage "after repair, extracted"

if {$standalone} {
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
