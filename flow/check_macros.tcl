# Macro legality
# Stop the flow on a macro that is unplaced, off the manufacturing grid, outside the core or over another.

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems {}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend problems "$name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
}

# Check every pair for overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

foreach problem $problems {
    utl::warn FLW 980 $problem
}
if {[llength $problems]} {
    utl::error FLW 981 "[llength $problems] macro placement problems"
}
utl::info FLW 982 "[llength $macros] macros placed legally."
