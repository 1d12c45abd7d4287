# antennas repaired with a margin before detailed routing
# the stock repair at global route left 6 violations on the routed nets of the eighth pass, and their repair took
# another detailed route of about 16 minutes (pin access and three passes). a ratio margin of 30% leaves the
# routed database at most a few.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
