# Clock net repair on extracted parasitics
# Route 5 left two kinds of clock miss. The core_clk root beside the north port drives ten trunk
# buffers 1.4 mm away and four clock gates 1.2 mm away over 0.64 pF of wire, 1.11 ns of slew at ss
# (the tree stage lets one clkbuf_16 drive 1.5 mm); two trunk nets and the link_clk trunk reach
# 0.74 to 0.95 ns, in part from their buffers' input slew. And one leaf clkbuf_16 drives 20 registers over 0.12 pF, 155 ps at tt. Long nets
# get clkbuf_16 repeaters, the same number on the way to each group of loads so that the groups stay
# level; a leaf over the limit gets a second driver on its input for the far half of its loads.

namespace eval bpm_eco_clock {
    variable block [ord::get_db_block]
    variable cell sky130_fd_sc_hd__clkbuf_16
    # Longest wire that one repeater drives, in um
    variable step 1000.0
    # Loads closer than this go in one group, in um
    variable group_size 200.0
    # Slew at a clock buffer's input at ss, and at a register clock pin at tt, above which a net is repaired
    variable input_limit 0.70
    variable pin_limit 0.140
    variable added 0
}

proc bpm_eco_clock::slew {pin corner} {
    set scene [sta::find_scene $corner]
    set vertex [lindex [$pin vertices] 0]
    return [tcl::mathfunc::max [$vertex slew_scenes_string rise [list $scene] max 0 4] \
                [$vertex slew_scenes_string fall [list $scene] max 0 4]]
}

proc bpm_eco_clock::location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc bpm_eco_clock::centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc bpm_eco_clock::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Move a point that falls on a macro to the macro's nearest edge, 10 um out
proc bpm_eco_clock::off_macros {x y} {
    variable block
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[ord::dbu_to_microns [$box xMin]] - 10.0}]
        set right [expr {[ord::dbu_to_microns [$box xMax]] + 10.0}]
        set bottom [expr {[ord::dbu_to_microns [$box yMin]] - 10.0}]
        set top [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set sides [lsort -real -index 0 [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                                             [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]]
        lassign [lindex $sides 0] distance x y
    }
    return [list $x $y]
}

# Put a repeater in front of some loads of a net, and return its input
proc bpm_eco_clock::repeater {iterms x y cell type} {
    variable added
    incr added
    lassign [off_macros $x $y] x y
    set net [[lindex $iterms 0] getNet]
    set prefix [expr {$type eq "CLOCK" ? "eco_clock" : "eco_repeater"}]
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {get_pins [pin_name $iterm]}] \
        -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    [[lindex $iterms 0] getNet] setSigType $type
    return [$buffer findITerm A]
}

# Split a net's loads into groups of nearby pins
proc bpm_eco_clock::groups {iterms} {
    variable group_size
    set groups {}
    set left $iterms
    while {[llength $left]} {
        lassign [location [lindex $left 0]] x0 y0
        set near {}
        set far {}
        foreach iterm $left {
            lassign [location $iterm] x y
            if {abs($x - $x0) + abs($y - $y0) <= $group_size} {
                lappend near $iterm
            } else {
                lappend far $iterm
            }
        }
        lappend groups $near
        set left $far
    }
    return $groups
}

# Drive each group of a net's loads through a chain of repeaters along an L path from the driver,
# at most step apart, if the farthest group is at least the shortest distance away; return the
# number of repeaters
proc bpm_eco_clock::repeat {net cell type {shortest 0.0} {step ""}} {
    if {$step eq ""} {
        set step $bpm_eco_clock::step
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [location $driver] x0 y0
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set chains {}
    set longest 0.0
    foreach group [groups $loads] {
        lassign [centre $group] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set longest [expr {max($longest, $length)}]
        lappend chains [list $group $x1 $y1 $length]
    }
    if {$longest < $shortest} {
        return 0
    }
    set count [expr {max($shortest > 0.0 ? 2 : 1, int(ceil($longest / $step)))}]

    # Insert from each group back towards the driver, the last repeater at the group's centre
    # With more than one group each chain also starts beside the driver, so that the driver sees only
    # short stubs: on the closure run's first round the link_clk trunk still drove its three taps'
    # repeaters, each under 1 mm away, over all their wire (0.90 to 0.98 ns at ss).
    set first [expr {[llength $chains] > 1 ? 0 : 1}]
    foreach chain $chains {
        lassign $chain loads x1 y1 length
        for {set index $count} {$index >= $first} {incr index -1} {
            set along [expr {$length * $index / $count}]
            if {$along <= abs($y1 - $y0)} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
            } else {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
                set y $y1
            }
            set loads [list [repeater $loads $x $y $cell $type]]
        }
    }
    set per_chain [expr {$count - $first + 1}]
    utl::info FLW 1231 "[$net getName]: [llength $chains] load groups, $per_chain repeaters on the way to each"
    return [expr {$per_chain * [llength $chains]}]
}

# Give the far half of a leaf's loads a second driver on the leaf's input
proc bpm_eco_clock::share_load {driver} {
    variable cell
    variable block
    variable added
    set net [[$driver findITerm X] getNet]
    set output [$driver findITerm X]
    lassign [location $output] x0 y0
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set ranked [lsort -real -index 0 [lmap iterm $loads {
        lassign [location $iterm] x y
        list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
    }]]
    set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    lassign [off_macros {*}[centre $far]] x y
    incr added
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clock_$added]
    $twin setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block eco_clock_net_$added]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $twin_net
    }
    utl::info FLW 1232 "[$driver getName]: [llength $far] of [llength $loads] clock pins moved to [$twin getName]"
}

# Nets of the clock trees, from each clock port through buffers, inverters and clock gates
# Logic also uses clkbuf and clkinv cells, so a net counts only if a tree reaches it.
proc bpm_eco_clock::tree_nets {} {
    variable block
    set found [dict create]
    set queue [lmap port {core_clk axi_clk adc_clk link_clk} {$block findNet $port}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![regexp {__(clkbuf|buf|clkinv|inv|s?dlclkp|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Clock nets with a buffer or gate input over the limit at ss
proc bpm_eco_clock::long_nets {} {
    variable input_limit
    set nets {}
    foreach net [tree_nets] {
        if {[$net getFirstOutput] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            if {[regexp {__s?dff|__s?edf} [[[$iterm getInst] getMaster] getName]]} continue
            set pin [get_pins -quiet [pin_name $iterm]]
            if {$pin ne "" && [slew $pin ss_100C_1v60] > $input_limit} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Drivers of register and SRAM clock pins over the limit at tt
proc bpm_eco_clock::slow_leaves {} {
    variable pin_limit
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[slew $pin tt_025C_1v80] <= $pin_limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        dict set drivers [$driver getName] $driver
    }
    return [dict values $drivers]
}

# Repair the worst long net and look again, up to six times
# A trunk buffer's output slew follows its input slew, so the nets below the root are judged only
# after the root net has its repeaters.
proc bpm_eco_clock::run {} {
    set repaired {}
    for {set pass 1} {$pass <= 6} {incr pass} {
        set worst ""
        set worst_slew 0.0
        foreach net [bpm_eco_clock::long_nets] {
            if {[$net getName] in $repaired} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
                set slew [bpm_eco_clock::slew [get_pins [bpm_eco_clock::pin_name $iterm]] ss_100C_1v60]
                if {$slew > $worst_slew} {
                    set worst $net
                    set worst_slew $slew
                }
            }
        }
        if {$worst eq ""} break
        utl::info FLW 1236 [format "clock net %s: %.3f ns at ss" [$worst getName] $worst_slew]
        bpm_eco_clock::repeat $worst $bpm_eco_clock::cell CLOCK
        lappend repaired [$worst getName]
    }
    foreach driver [bpm_eco_clock::slow_leaves] {
        set master [[$driver getMaster] getName]
        if {[regexp {__clkbuf_(1|2|4|8)$} $master]} {
            $driver swapMaster [[ord::get_db] findMaster $bpm_eco_clock::cell]
            utl::info FLW 1233 "[$driver getName] upsized from $master"
        } elseif {[regexp {__clkbuf_16$} $master]} {
            bpm_eco_clock::share_load $driver
        } else {
            utl::warn FLW 1234 "[$driver getName] ($master) drives clock pins over the limit and is left as it is"
        }
    }
    utl::info FLW 1235 "clock repair: $bpm_eco_clock::added clock buffers added"
}
