# Placement checks
# Stop the flow on an unconnected supply, an endpoint or register that no constraint reaches, a
# combinational loop, or a path between asynchronous clocks that no crossing exception bounds. Inputs
# without a delay are allowed here: rst_n is bounded by its exceptions and scan_en and test_mode are
# held by case analysis.

source $::env(PROJECT_DIR)/flow/check_supply.tcl

# Check the constraints
foreach check {-unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock} {
    if {![check_setup -verbose $check]} {
        utl::error FLW 1020 "check_setup $check found a problem, listed above"
    }
}
utl::info FLW 1021 "Every endpoint is constrained."

# Check that every path between asynchronous clocks is a listed crossing
# A bounded crossing is timed in the path delay group, so a path left in the capture clock's own group
# went through no synchronizer that the constraints know.
set unlisted 0
foreach {launch capture} {
    adc_clk core_clk adc_clk axi_clk adc_clk link_clk
    core_clk adc_clk axi_clk adc_clk link_clk adc_clk
    link_clk core_clk link_clk axi_clk core_clk link_clk axi_clk link_clk
} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_group $capture -group_path_count 3] {
        utl::warn FLW 1022 "unlisted crossing $launch to $capture: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        incr unlisted
    }
}
if {$unlisted} {
    utl::error FLW 1023 "$unlisted paths cross between asynchronous clocks outside the crossing exceptions"
}
utl::info FLW 1024 "Every path between asynchronous clocks is a listed crossing."

