# Clock tree, routing and finishing settings

# Clock tree
# The stock tree builder; its figures against the 0.6 ns skew and 3.5 ns insertion limits are
# measured by scripts/check_clocks.tcl on the final layout.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_padding.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# Timing repair after the tree
# The flow's own repair runs before the SDC is read again, so it is skipped and cts_repair.tcl
# repairs against the clock-aware port budgets at the slow and fast corners.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 10

# Global routing
# This first pass leaves out the repair on global-route parasitics, so the repair after the tree is
# its last. Antennas are repaired in route_antennas.tcl, with a margin, in place of the flow's own.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_global_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_antennas.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The floorplan leaves global routing about 100 tracks over at the SRAM pin edges. This pass routes
# on regardless, to show every class of violation.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed routing
# Each antenna repair after detailed routing routes the design again, which this pass has no time
# for; the repair on the global routes stands alone.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The first iteration takes 10 minutes and leaves about 108,000 violations, mostly met1 shorts and
# spacing across the west and middle of the die. This first pass stops after the third, to reach a
# GDS that shows every class of violation.
export DETAILED_ROUTE_END_ITERATION = 2
