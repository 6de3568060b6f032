# Timing and the clock at global route, both corners, before detailed routing

set report $::env(REPORTS_DIR)/5_1_grt_timing.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance} >> $report
report_design_area >> $report
