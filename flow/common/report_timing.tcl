# timing summary: setup at the slow corner, hold at the fast one
proc report_stage_timing {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
