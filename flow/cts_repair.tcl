# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the port registers, which exists only once the
# tree is built and balanced, so the SDC is read again with the tree marked as built before any repair.

# Join the adc_clk SRAM pin, hold clock pin slew, and balance the trees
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
bpm_cts::rename_clashing_nets

# Report the result
estimate_parasitics -placement
bpm_balance::report
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 1147 [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
                            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
