# Antenna hook

# Repair antennas with a 30% margin on the ratios, since detailed routing
# lengthens some wires again
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Route every net again from scratch. The incremental updates after the
# timing and antenna repairs leave a few gcell edges over capacity, which a
# full route clears.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose

# Repair what the new routes broke
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
