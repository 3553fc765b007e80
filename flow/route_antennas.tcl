# After global routing: the overflow bound, then antenna repair

# Bound the overflow that detailed routing starts from
# Global routing runs with -allow_congestion because gcells on the pin rows of the SRAMs stay one or two
# tracks over: a gcell inside a macro's pin edge has no capacity but its pins, and each route that ends
# on a pin there counts as over. On placement 5 with the trees of runs/clock_tree.rst, 355 tracks were
# over, nearly all on those rows (runs/route_1.rst). More than the bound stops the flow here.
# The router writes its congestion report only when some gcell is over; route_global_setup.tcl removes
# any older one first.
set overflow_limit 400
set overflow 0
if {[file exists $::global_route_congestion_report]} {
    set report [open $::global_route_congestion_report]
    foreach line [split [read $report] "\n"] {
        if {[regexp {overflow:(\d+)} $line -> amount]} {
            incr overflow $amount
        }
    }
    close $report
}
if {$overflow > $overflow_limit} {
    utl::error FLW 1130 "global routing is $overflow tracks over, more than $overflow_limit"
}
utl::info FLW 1131 "global routing is $overflow tracks over (bound $overflow_limit)"

# Antenna repair on global routes
# The margin of 30 percent covers the longer wires that detailed routing makes from the guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
