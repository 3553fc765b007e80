# Antenna repair on global routes
# The margin of 30 percent covers the longer wires that detailed routing makes from the guides.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
