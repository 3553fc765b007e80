# Placement blockages
# Keep logic out of the narrow channels between SRAMs. Soft blockages let repair buffers in but stop
# the placer from filling the channels and their mouths, where routing would overflow.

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

# Block the channel between the upper delay line and the history SRAM above it
# The write ports of both face this 100 um channel: keep it for their pin nets and for the wires
# that pass between its mouths.
# It spans both macros' widths, so the channel's two mouths are kept clear too.
set delay_upper [$block findInst u_fir_engine/u_delay_q/u_macro]
set lower_box [$delay_upper getBBox]
set above "NULL"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $delay_upper} {
        continue
    }
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], [$lower_box xMax]) - max([$box xMin], [$lower_box xMin])}]
    if {$overlap_x > 0 && [$box yMin] >= [$lower_box yMax] && ($above eq "NULL" || [$box yMin] < [[$above getBBox] yMin])} {
        set above $inst
    }
}
if {$above eq "NULL"} {
    utl::error FLW 1031 "No macro above [$delay_upper getName]."
}
set upper_box [$above getBBox]
set left [expr {min([$lower_box xMin], [$upper_box xMin])}]
set right [expr {max([$lower_box xMax], [$upper_box xMax])}]
set blockage [odb::dbBlockage_create $block $left [$lower_box yMax] $right [$upper_box yMin]]
$blockage setSoft
incr channels
utl::info FLW 1032 [format "Channel between %s and %s blocked from %.1f to %.1f um in x." \
    [$delay_upper getName] [$above getName] [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
utl::info FLW 1030 "Soft blockages over $channels channels between SRAMs."
