# Placement blockages
# Keep logic out of the narrow channels between the history columns. Soft blockages let repair
# buffers in but stop the placer from filling the channel mouths, where routing would overflow.

set block [ord::get_db_block]

# Collect the history SRAM outlines, west to east
set history {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_history_writer/* [$inst getName]]} {
        set box [$inst getBBox]
        lappend history [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set history [lsort -integer -index 0 $history]

# Block each channel between neighbours in one row
set channels 0
foreach west $history {
    lassign $west west_left west_bottom west_right west_top
    foreach east $history {
        lassign $east east_left east_bottom east_right east_top
        set gap [ord::dbu_to_microns [expr {$east_left - $west_right}]]
        if {$east_bottom == $west_bottom && $gap > 0 && $gap < 100.0} {
            set blockage [odb::dbBlockage_create $block $west_right $west_bottom $east_left $west_top]
            $blockage setSoft
            incr channels
        }
    }
}
utl::info FLW 1030 "Soft blockages over $channels channels between history SRAMs."
