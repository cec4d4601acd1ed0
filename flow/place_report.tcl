# Placed timing and congestion

# Report setup at the slow corner, ten worst endpoints in each path group
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report

write_def $::env(RESULTS_DIR)/3_place.def

# Estimate congestion by a global route, then drop its guides so that the
# saved database is the placement alone
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
