# Clock tree, routing and finishing settings

# Clock tree
# Root buffers and trunks to taps by hand (cts_trunk.tcl), trees below the taps by the tree builder,
# SRAM clock pins on the register trees and branch balance after it (cts_sinks.tcl, cts_balance.tcl).
# The figures against the 0.6 ns skew and 3.5 ns insertion limits are measured by
# scripts/check_clocks.tcl on the final layout.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# Timing repair after the tree
# The flow's own repair runs before the SDC is read again, so it is skipped and cts_repair.tcl
# repairs against the clock-aware port budgets at the slow and fast corners.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 10

# Global routing
# Capacity cut on met1 to met4 by 0.3, 0.2, 0.05 and 0.05 (route_global_setup.tcl). Congestion is
# allowed so that the stage ends, and route_antennas.tcl then stops the flow if more than 400 tracks
# are over; detailed routing starts only from a global route judged from its congestion report.
# Antennas are not repaired in this pass (below).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_global_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_antennas.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# The repair on global-route parasitics is left out: the repair after the tree is the last before the
# routed database, whose remaining misses go to the scripted ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing, to convergence
# Antenna repair after it (MAX_REPAIR_ANTENNAS_ITER_DRT) routes the design again, which this first full
# pass leaves out; check_antennas counts what is left (reports/drt_antennas.log).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
