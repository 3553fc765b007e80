# Macro placement
# Positions follow the data flow of the plan, section Floorplan; runs/floorplan.rst gives the reasons.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Distances
# Review R7 sets at least 40 um to the core edge and 60 um between macros, since the SRAMs have pins on
# all four edges. The wider gaps below carry the SRAM ports that face them.
set edge_gap 40.0
set macro_gap 60.0
set north_gap 60.0
set history_row_gap 100.0
set write_gap 100.0
set minimum_mac_band 100.0

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 970 "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Put a top edge 0.8 um above a multiple of 6.9 um, where the SRAM pins routed cleanly on this kit
proc snap_top {top} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

# Put a left edge on the site grid, east of the given position or, with "west", west of it
proc snap_left {left {side east}} {
    global core_left
    set sites [expr {($left - $core_left) / 0.46}]
    set sites [expr {$side eq "west" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
    return [expr {$core_left + $sites * 0.46}]
}

proc put_macro {inst left bottom orientation} {
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    utl::info FLW 971 [format "%-40s %9.2f %9.2f %s" [$inst getName] $left $bottom $orientation]
}

# History rows, east of the register file
# The top row is mirrored so that both rows read (port 1) into the channel between them, where the
# host read registers sit; writes (port 0) enter the top row from the north strip and the bottom row
# from below.
set history_rows {
    {u_history_writer/u_history_a/* u_history_writer/u_history_b/* u_history_writer/u_history_c/*}
    {u_history_writer/u_history_d/* u_history_writer/u_history_x/* u_history_writer/u_history_y/*}
}
lassign [macro_size [find_macro u_history_writer/u_history_a/*]] history_width history_height
set history_left [snap_left [expr {$core_right - $edge_gap - 3 * $history_width - 2 * $macro_gap - 2 * 0.46}] west]
set top_row_top [snap_top [expr {$core_top - $north_gap}]]
set top_row_bottom [expr {$top_row_top - $history_height}]
set bottom_row_top [snap_top [expr {$top_row_bottom - $history_row_gap}]]
set bottom_row_bottom [expr {$bottom_row_top - $history_height}]
foreach patterns $history_rows bottom [list $top_row_bottom $bottom_row_bottom] orientation {MX R0} {
    set left $history_left
    foreach pattern $patterns {
        put_macro [find_macro $pattern] $left $bottom $orientation
        set left [snap_left [expr {$left + $history_width + $macro_gap}]]
    }
}

# Sine table at the west edge, level with the top history row
# Turned by 180 degrees: the NCO read port (port 1) faces the front end below and the host port
# (port 0) faces the register file to its north-east.
set sine_table [find_macro u_sine_table/*]
lassign [macro_size $sine_table] table_width table_height
put_macro $sine_table [snap_left [expr {$core_left + $edge_gap}]] [expr {$top_row_top - $table_height}] R180

# Delay lines, stacked east of the adc-to-core boundary
# Their tap read ports (port 1) face each other across the band of multiply-accumulate units. The lower
# one sits at the south edge and the upper one below the history rows, so the band takes the rest.
set delay_lower [find_macro u_fir_engine/u_delay_i/*]
set delay_upper [find_macro u_fir_engine/u_delay_q/*]
lassign [macro_size $delay_lower] delay_width delay_height
set delay_left [snap_left [expr {$core_left + ($core_right - $core_left) / 3.0 + $macro_gap}]]
set upper_top [snap_top [expr {$bottom_row_bottom - $write_gap}]]
set upper_bottom [expr {$upper_top - $delay_height}]
set lower_top [expr {[snap_top [expr {$core_bottom + $edge_gap + $delay_height}]] + 6.9}]
set lower_bottom [expr {$lower_top - $delay_height}]
set mac_band [expr {$upper_bottom - $lower_top}]
if {$mac_band < $minimum_mac_band} {
    utl::error FLW 972 "the band between the delay lines is only $mac_band um: the core is too low"
}
put_macro $delay_lower $delay_left $lower_bottom R0
put_macro $delay_upper $delay_left $upper_bottom MX
utl::info FLW 973 [format "pass-through band from %.2f to %.2f um" $lower_top $upper_bottom]
