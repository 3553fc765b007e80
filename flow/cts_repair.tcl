# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the port registers, which exists only once the
# tree is built and balanced, so the SDC is read again with the tree marked as built before any repair.

# Join the SRAM clock pins to the trees, balance the gated trees and the adc_clk branches, and axi_clk
source $::env(PROJECT_DIR)/flow/cts_sinks.tcl
source $::env(PROJECT_DIR)/flow/cts_balance.tcl

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(BPM_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold at the slow and fast corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
