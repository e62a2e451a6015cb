# -----------------------------------------------------------------------------
# final_post.tcl : paths, skew and latency at each corner
# -----------------------------------------------------------------------------
# Each corner reads the extracted parasitics under its own name, so that hold
# at the fast corner is timed on its own annotation.
set corners {slow fast}
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_corners.rpt
file delete $report
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
