# Clock roots, trunks and hand-built trees, before the tree builder
# Every clock port is on the north edge (the plan, section Interfaces), 1 to 3.5 mm from its registers.
# core_clk, axi_clk and link_clk get trees of the project's own (cts_tree.tcl), which the tree builder
# does not touch. adc_clk gets a clkbuf_16 root beside its port for the west front end, and a buffered
# trunk across the die to a tap by the east pass-through stage; the tree builder builds below both
# (-clk_nets). Its SRAM clock pin is taken off here and joined to the register tree after the builder
# (cts_sinks.tcl), or the builder would give it a tree of its own and the registers one buffer more.

source $::env(PROJECT_DIR)/flow/cts_padding.tcl

namespace eval bpm_cts {
    variable block [ord::get_db_block]
    variable trunk_cell sky130_fd_sc_hd__clkbuf_16
    # Longest trunk wire that one clkbuf_16 drives, in um
    variable trunk_step 1500.0
    # SRAM clock pins and clock gate inputs taken off their clocks: {instance pin clock}
    variable sram_pins {}
    variable gate_pins {}
    # Nets that the tree builder builds from
    variable tree_nets {}
    # Each clock's root net, and the adc_clk taps
    variable root_net
    variable adc_taps
    # Roots that stay where they are, beside their ports
    variable fixed_roots {}
}

# Placed macro outlines, with a 10 um margin, in um
proc bpm_cts::macro_boxes {} {
    variable block
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - 10.0}] \
                           [expr {[ord::dbu_to_microns [$box yMin]] - 10.0}] \
                           [expr {[ord::dbu_to_microns [$box xMax]] + 10.0}] \
                           [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]]
    }
    return $boxes
}

# Move a point out of any macro, to the nearest outline edge
proc bpm_cts::clear_of_macros {x y} {
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                           [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc bpm_cts::pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# An instance's output net
proc bpm_cts::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 1115 "[$inst getName] has no signal output"
}

proc bpm_cts::iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc bpm_cts::input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 1110 "[$inst getName] has no signal input"
}

# Put a buffer between a net and some of its loads, and return it
proc bpm_cts::buffer_loads {iterms location cell name} {
    variable block
    set pins [lmap iterm $iterms {get_pins [iterm_name $iterm]}]
    lassign [clear_of_macros {*}$location] x y
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
    set net [[lindex $iterms 0] getNet]
    set buffer [[$net getFirstOutput] getInst]
    utl::info FLW 1111 [format "%-28s %-34s %8.1f %8.1f drives %d pins" [$buffer getName] [$net getName] $x $y \
                            [llength $iterms]]
    return $buffer
}

# Drive a load from its present net through repeaters along an L path from the driver, at most
# trunk_step apart, and return the repeaters in order from the driver
proc bpm_cts::repeat_to {load name} {
    variable trunk_step
    variable trunk_cell
    set driver [[$load getNet] getFirstOutput]
    lassign [pin_location $driver] x0 y0
    lassign [pin_location $load] x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {int(ceil($length / $trunk_step)) - 1}]
    set repeaters {}
    # Insert from the load back towards the driver, each repeater taking the previous one as its load
    for {set index $count} {$index >= 1} {incr index -1} {
        set along [expr {$length * $index / ($count + 1)}]
        if {$along <= abs($y1 - $y0)} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
        set repeater [buffer_loads [list $load] $point $trunk_cell ${name}_$index]
        set load [input_iterm $repeater]
        set repeaters [linsert $repeaters 0 $repeater]
    }
    return $repeaters
}

# The sinks that a net reaches through buffers, inverters and clock gates: register clock pins and
# SRAM clock pins. Gates' output nets are collected in the gated list.
proc bpm_cts::sinks {net gated_var} {
    upvar 1 $gated_var gated
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master]} {
            lappend found $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {[regexp {__s?dlclkp_} $master]} {
                    lappend gated [$output getNet]
                    lappend found $iterm
                } else {
                    lappend found {*}[sinks [$output getNet] gated]
                }
            }
        }
    }
    return $found
}

proc bpm_cts::centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Rename nets that share a name with an instance
# The scan_en tree (scan_stitch.tcl) gives each buffer and its output net the same name, which Verilog
# rejects in one scope, so the written netlists could not be read back.
# Run again at the end of the stage (cts_repair.tcl) for the cells that the stage adds.
proc bpm_cts::rename_clashing_nets {} {
    variable block
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    utl::info FLW 1116 "renamed $renamed nets that share a name with an instance"
}
bpm_cts::rename_clashing_nets

# Take the adc_clk SRAM clock pins and clock gates off the clock
foreach inst [$bpm_cts::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pattern {^clk[01]$}
        set list_name sram_pins
    } elseif {[regexp {__s?dlclkp_} [$master getName]]} {
        set pattern {^CLK$}
        set list_name gate_pins
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![regexp $pattern [[$iterm getMTerm] getName]]} continue
        if {[[$iterm getNet] getName] ne "adc_clk"} continue
        lappend bpm_cts::$list_name [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 1112 "[llength $bpm_cts::sram_pins] SRAM clock pins and [llength $bpm_cts::gate_pins] clock gates taken off adc_clk"

proc bpm_cts::loads {net} {
    return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

# The adc_clk port stands above the west front end, placed with the other pins (pins.tcl)
set die_middle [expr {[ord::dbu_to_microns [[$bpm_cts::block getDieArea] xMax]] / 2.0}]

# Root buffers beside the ports
proc bpm_cts::root_location {clock} {
    variable block
    set x [ord::dbu_to_microns [[[$block findBTerm $clock] getBBox] xMin]]
    return [list $x [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 10.0}]]
}

# A tree from a root beside the port
# The tree builder moves the driver of a net that it builds to the centre of the net's registers unless
# that driver is fixed. Registers within about 1.5 mm of the port hang on a fixed root there, which
# drives the wire to the builder's first buffer; farther ones get a trunk, with repeaters, to a tap
# that the builder moves to their centre.
proc bpm_cts::tree_from_port {clock loads name trunk} {
    variable trunk_cell
    variable tree_nets
    if {$trunk} {
        set driver [buffer_loads $loads [centre $loads] $trunk_cell ${name}_tap]
        buffer_loads [list [input_iterm $driver]] [root_location $clock] $trunk_cell ${name}_root
        repeat_to [input_iterm $driver] ${name}_trunk
    } else {
        set driver [buffer_loads $loads [root_location $clock] $trunk_cell ${name}_root]
        variable fixed_roots
        lappend fixed_roots $driver
    }
    lappend tree_nets [[[$driver findITerm X] getNet] getName]
    return $driver
}

# core_clk, axi_clk and link_clk
source $::env(PROJECT_DIR)/flow/cts_tree.tcl

# adc_clk: a west tree for the front end, and an east one by the pass-through stage
set net [$bpm_cts::block findNet adc_clk]
set west {}
set east {}
foreach iterm [bpm_cts::loads $net] {
    lassign [bpm_cts::pin_location $iterm] x y
    if {$x > $die_middle} {
        lappend east $iterm
    } else {
        lappend west $iterm
    }
}
set east_tap [bpm_cts::tree_from_port adc_clk $east adc_clk_east 1]
set west_root [bpm_cts::tree_from_port adc_clk $west adc_clk_west 0]
set bpm_cts::root_net(adc_clk) [[[$west_root findITerm X] getNet] getName]
set bpm_cts::adc_taps [list [$west_root getName] [$east_tap getName]]

# Gated nets get trees of their own
foreach entry $bpm_cts::gate_pins {
    lassign $entry inst_name
    lappend bpm_cts::tree_nets [[bpm_cts::output_net [$bpm_cts::block findInst $inst_name]] getName]
}

# Legalize the new buffers, then fix the adc_clk roots and the hand-built trees
detailed_placement
foreach root $bpm_cts::fixed_roots {
    $root setPlacementStatus FIRM
}
foreach name $bpm_tree::buffers {
    [$bpm_cts::block findInst $name] setPlacementStatus FIRM
}

# The tree builder skips a net that a clock buffer of its own kind drives (CTS-0105), so the drivers of
# the tree nets count as netlist cells
foreach name $bpm_cts::tree_nets {
    [[[$bpm_cts::block findNet $name] getFirstOutput] getInst] setSourceType NETLIST
}

# The tree builder's arguments: the flow's, with the tree nets
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $bpm_cts::tree_nets \
                         {*}[expr {[info exists ::env(BPM_CTS_ARGS)] ? $::env(BPM_CTS_ARGS) : ""}]]
utl::info FLW 1113 "tree builder arguments: $::env(CTS_ARGS)"
