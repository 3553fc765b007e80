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
    # Trim stage in front of an early node: one clkbuf_16 driving the next beside it, about 0.11 ns at tt
    # (the axi_clk trims of closure run 3) and 0.21 ns at ss (8 trims took a clock gate's registers
    # 1.67 ns later on closure run 3's database)
    variable trim_delay 0.21
    variable trims 0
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

# Macro outlines in um, as {left bottom right top}
proc bpm_eco_clock::macro_boxes {} {
    variable block
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
    return $boxes
}

# Whether a path of points {x0 y0 x1 y1 ...}, each step upright or level, passes through a macro
proc bpm_eco_clock::crosses {path boxes} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x0 eq ""} break
        foreach box $boxes {
            lassign $box left bottom right top
            if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
                return 1
            }
        }
    }
    return 0
}

proc bpm_eco_clock::path_length {path} {
    set length 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x0 eq ""} break
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Path from a driver to a load group: an L, upright first or level first, that passes through no
# macro, else the shortest way round one side of a macro that the L crosses, else the upright L
# Closure run 4's first round put a data net's two repeaters on the bottom and top edges of the
# delay-line SRAM (the upright L through it), and detailed routing left 15 shorts with the macro on
# that net.
proc bpm_eco_clock::path {x0 y0 x1 y1 boxes} {
    set upright [list $x0 $y0 $x0 $y1 $x1 $y1]
    foreach candidate [list $upright [list $x0 $y0 $x1 $y0 $x1 $y1]] {
        if {![crosses $candidate $boxes]} {
            return $candidate
        }
    }
    set best ""
    set candidates {}
    foreach box $boxes {
        if {![crosses $upright [list $box]] && ![crosses [list $x0 $y0 $x1 $y0 $x1 $y1] [list $box]]} continue
        lassign $box left bottom right top
        foreach x [list [expr {$left - 10.0}] [expr {$right + 10.0}]] {
            lappend candidates [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
        }
        foreach y [list [expr {$bottom - 10.0}] [expr {$top + 10.0}]] {
            lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
        }
    }
    foreach candidate $candidates {
        if {[crosses $candidate $boxes]} continue
        if {$best eq "" || [path_length $candidate] < [path_length $best]} {
            set best $candidate
        }
    }
    return [expr {$best eq "" ? $upright : $best}]
}

# The point at a distance along a path
proc bpm_eco_clock::point_along {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x0 eq ""} break
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            if {$step == 0.0} {
                return [list $x0 $y0]
            }
            set fraction [expr {$distance / $step}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lrange $path end-1 end]
}

# Drive each group of a net's loads through a chain of repeaters along a path from the driver
# (bpm_eco_clock::path), at most step apart, if the farthest group is at least the shortest distance
# away; return the number of repeaters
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
    set boxes [macro_boxes]
    set chains {}
    set longest 0.0
    set farthest 0.0
    foreach group [groups $loads] {
        lassign [centre $group] x1 y1
        set path [path $x0 $y0 $x1 $y1 $boxes]
        set length [path_length $path]
        set longest [expr {max($longest, $length)}]
        set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
        lappend chains [list $group $path $length]
    }
    if {$farthest < $shortest} {
        return 0
    }
    set count [expr {max($shortest > 0.0 ? 2 : 1, int(ceil($longest / $step)))}]

    # Insert from each group back towards the driver, the last repeater at the group's centre
    # With more than one group each chain also starts beside the driver, so that the driver sees only
    # short stubs: on the closure run's first round the link_clk trunk still drove its three taps'
    # repeaters, each under 1 mm away, over all their wire (0.90 to 0.98 ns at ss).
    set first [expr {[llength $chains] > 1 ? 0 : 1}]
    foreach chain $chains {
        lassign $chain loads path length
        for {set index $count} {$index >= $first} {incr index -1} {
            lassign [point_along $path [expr {$length * $index / $count}]] x y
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

# Tree balance after the clock edits
# The repeaters of one round leave the trees' first nodes apart: on closure run 3 the core_clk
# registers below trunk 2, which got three repeaters on the way to each of its groups, came 1.0 ns
# after those of trunk 5 and 1.7 ns after those of the clock gates at ss, so 3 of the 8 scan port
# registers stood 0.82 ns from their mean (limit 0.5); and axi_clk, trimmed at the tree stage to the
# core_clk mean, then came 1.2 ns early, which left a hold miss of -0.23 ns at tt from
# u_axi_slave/write_data[8] to u_regfile/table_wdata[8]. Each first node of core_clk, the cells that
# the root's net reaches past repeaters and trims, gets clkbuf_16 trims in front of its input up to
# the latest node's mean register arrival at ss; then the axi_clk branch is brought to the core_clk
# mean. Trims stand beside their node, so their short nets are judged well on estimates.

proc bpm_eco_clock::is_clock_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {__(clkbuf|buf|clkinv|inv|s?dlclkp|clkdlybuf4s\d+)_} [$master getName]]}]
}

proc bpm_eco_clock::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A repeater or trim cell that the balance passes through
proc bpm_eco_clock::is_stage {inst} {
    return [expr {[is_clock_cell $inst] && [regexp {(eco_clock_\d+|_trim\d+|eco_trim_\d+)$} [$inst getName]]}]
}

# Register and SRAM clock pins below a net, as {name is_register}
proc bpm_eco_clock::sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_cell $inst]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend found {*}[sinks $output]
            }
        } else {
            lappend found [list [pin_name $iterm] [expr {![[$inst getMaster] isBlock]}]]
        }
    }
    return $found
}

# First nodes of a clock: the input pins that the root's output net reaches through repeaters and trims
proc bpm_eco_clock::first_nodes {clock} {
    variable block
    set port_net [$block findNet $clock]
    set loads [lmap iterm [$port_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || ![is_clock_cell [[lindex $loads 0] getInst]]} {
        error "$clock: the port drives [llength $loads] pins, not one root buffer"
    }
    return [nodes_below [output_net [[lindex $loads 0] getInst]]]
}

proc bpm_eco_clock::nodes_below {net} {
    set nodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_stage $inst]} {
            lappend nodes {*}[nodes_below [output_net $inst]]
        } elseif {[is_clock_cell $inst]} {
            lappend nodes $iterm
        }
    }
    return $nodes
}

# Mean arrival at a node's register clock pins (its SRAM pins if it has no register), at the slowest corner
proc bpm_eco_clock::node_mean {iterm} {
    set pins [sinks [output_net [$iterm getInst]]]
    set registers [lmap pin $pins {if {[lindex $pin 1]} {lindex $pin 0} else continue}]
    if {![llength $registers]} {
        set registers [lmap pin $pins {lindex $pin 0}]
    }
    if {![llength $registers]} {
        return ""
    }
    set sum 0.0
    foreach name $registers {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $registers]}]
}

proc bpm_eco_clock::register_mean {clock} {
    variable block
    set sum 0.0
    set count 0
    foreach pin [sinks [$block findNet $clock]] {
        lassign $pin name register
        if {!$register} continue
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Put count clkbuf_16 trims in front of a node's input, beside it
proc bpm_eco_clock::trim {iterm count} {
    variable cell
    variable trims
    lassign [location $iterm] x y
    for {set index 0} {$index < $count} {incr index} {
        incr trims
        insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $iterm]] -location [list $x $y] \
            -buffer_name eco_trim_$trims -net_name eco_trim_net_$trims
        [$iterm getNet] setSigType CLOCK
    }
}

# Number of trims for a gap: whole stages short of it in a round's first pass, since the round's new
# long nets are only estimated then, and the nearest number of stages after
proc bpm_eco_clock::trim_count {gap pass} {
    variable trim_delay
    if {$pass == 1} {
        return [expr {max(0, int(floor($gap / $trim_delay)))}]
    }
    return [expr {$gap > $trim_delay / 2 ? int(round($gap / $trim_delay)) : 0}]
}

# Leaf drivers of a clock: the clock cells whose output net reaches register or SRAM clock pins directly
proc bpm_eco_clock::leaves {clock} {
    variable block
    set found {}
    set queue [list [$block findNet $clock]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_clock_cell [$iterm getInst]]} continue
            set output [output_net [$iterm getInst]]
            if {$output eq "NULL"} continue
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && ![is_clock_cell [$load getInst]]} {
                    lappend found $iterm
                    break
                }
            }
            lappend queue $output
        }
    }
    return $found
}

# Bring a set of tree nodes to the latest one's mean register arrival, in up to three passes
# The latest node of the first pass is the reference and gets no trim: a later pass brings the others
# to it, so that a node that one stage took past it does not move the target. Nodes within tolerance
# of it are left alone.
proc bpm_eco_clock::level {label finder refresh {tolerance 0.0}} {
    set reference ""
    for {set pass 1} {$pass <= 3} {incr pass} {
        set means [dict create]
        foreach iterm [uplevel #0 $finder] {
            set mean [node_mean $iterm]
            if {$mean ne ""} {
                dict set means [pin_name $iterm] [list $iterm $mean]
            }
        }
        if {[dict size $means] < 2} break
        set values [lmap {name entry} $means {lindex $entry 1}]
        if {$reference eq ""} {
            set latest [tcl::mathfunc::max {*}$values]
            dict for {name entry} $means {
                if {[lindex $entry 1] == $latest} {
                    set reference $name
                }
            }
        }
        set target [lindex [dict get $means $reference] 1]
        utl::info FLW 1237 [format "%s balance pass %d: %d nodes, register means %.3f to %.3f ns at ss, %s at %.3f ns" \
                                $label $pass [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                                $reference $target]
        set added 0
        dict for {name entry} $means {
            lassign $entry iterm mean
            if {$target - $mean <= $tolerance} continue
            set count [trim_count [expr {$target - $mean}] $pass]
            if {$count > 0} {
                utl::info FLW 1238 [format "%s: %.3f ns early, %d trims" $name [expr {$target - $mean}] $count]
                trim $iterm $count
                incr added $count
            }
        }
        if {$added == 0} break
        uplevel #0 $refresh
    }
}

# Balance the first nodes of core_clk, then axi_clk against the core_clk register mean, then the leaves
# of link_clk; refresh is a script that sets the parasitics again after trims go in
# The link_clk tree stage balances its leaves and taps, but the first round's repeaters on its trunk
# undo that: on closure run 4 the round took link_clk skew at ss from 0.251 to 0.855 ns, and one port
# register, u_link_monitor/toggle_q, ended 0.520 ns from the clock's mean (limit 0.5). Its leaves
# (20 on route 6) are trimmed to the latest one, which evens out the levels above them too; a leaf
# within 0.25 ns of it is left alone, since the tree stage leaves them 0.25 ns apart at ss on
# estimates (route 6) and a trim is 0.21 ns.
proc bpm_eco_clock::balance {refresh} {
    variable trims
    set start $trims
    level core_clk {bpm_eco_clock::first_nodes core_clk} $refresh
    for {set pass 1} {$pass <= 3} {incr pass} {
        set gap [expr {[register_mean core_clk] - [register_mean axi_clk]}]
        utl::info FLW 1237 [format "axi_clk balance pass %d: register mean %.3f ns before the core_clk mean at ss" $pass $gap]
        set count [trim_count $gap $pass]
        if {$count == 0} break
        foreach iterm [first_nodes axi_clk] {
            trim $iterm $count
        }
        uplevel #0 $refresh
    }
    level link_clk {bpm_eco_clock::leaves link_clk} $refresh 0.25
    utl::info FLW 1239 "clock balance: [expr {$trims - $start}] trims added"
}
