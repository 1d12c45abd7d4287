# antenna repair with a ratio margin, because a violation left for the routed nets costs another detailed route
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
