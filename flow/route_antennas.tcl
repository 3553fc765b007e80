# After global routing: the overflow bound and the antenna count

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

# Antennas on the global routes, counted only
# Repair here (5 rounds, 30% margin) inserted 771 jumpers and 3,090 diodes and then spent over 30
# minutes rerouting the touched nets through the congested pin rows without an end (runs/route_1.rst).
# This pass repairs no antennas; the flow's repair after detailed routing is left out too (back_end.mk).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
