# Supply connections
# Stop the flow on any supply pin without a net or a supply net that the grid does not reach. Before
# placement the grid is checked alone; the placement check sources this file again for the cells.

set block [ord::get_db_block]
global_connect
set floorplanning 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set floorplanning 1
        break
    }
}

# Find supply pins left open
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open < 20} {
                utl::warn FLW 990 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 991 "$open supply pins are unconnected"
}

# Check each supply net's grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {$floorplanning} {
        check_power_grid -net [$net getName] -floorplanning
    } else {
        check_power_grid -net [$net getName]
    }
}
utl::info FLW 992 "Every supply pin is connected and the grid reaches it."
