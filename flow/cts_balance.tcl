# Clock pin slew and tree balance, after the tree builder
# Every clock pin first gets a driver that holds 150 ps at tt; then each hand-built tree is balanced
# from the leaves up, by clkbuf_2 cells in front of the earlier of two sibling nodes, and axi_clk is
# brought to core_clk's mean by clkbuf_16 stages in front of its branch driver. Nothing is added to an
# upper net: a trim goes between a node and its own input.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval bpm_balance {
    variable block [ord::get_db_block]
    variable slew_limit 0.150
    # tt slew over ss slew of a clock pin, for a session without a typical corner
    variable slew_ratio 0.75
    variable trim_cell sky130_fd_sc_hd__clkbuf_2
    # One clkbuf_2 in front of a node, about 0.22 ns at ss with the node's faster input slew
    variable trim_delay 0.22
    variable axi_cell sky130_fd_sc_hd__clkbuf_16
    variable axi_delay 0.27
    variable added {}
    variable twins 0
}

# Register and SRAM clock pins below a net, through buffers and clock gates
proc bpm_balance::clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp|clkdlybuf4s\d+)_} [$master getName]]} {
            set output [bpm_cts::output_net $inst]
            if {$output ne "NULL"} {
                lappend found {*}[clock_pins $output]
            }
        } else {
            lappend found [bpm_cts::iterm_name $iterm]
        }
    }
    return $found
}

proc bpm_balance::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# An instance's clock input: CLK on a clock gate, else its one input
proc bpm_balance::clock_input {inst} {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [bpm_cts::input_iterm $inst]
}

proc bpm_balance::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Slew of a clock pin at tt, from the typical corner if the session has one
proc bpm_balance::typical_slew {pin} {
    variable slew_ratio
    if {[catch {sta::find_scene typical} scene]} {
        set scene NULL
    }
    if {$scene eq "NULL" || $scene eq ""} {
        return [expr {$slew_ratio * [get_property $pin slew_max]}]
    }
    set vertex [lindex [$pin vertices] 0]
    return [tcl::mathfunc::max [$vertex slew_scenes_string rise [list $scene] max 0 4] \
                [$vertex slew_scenes_string fall [list $scene] max 0 4]]
}

# The node that drives an instance's input, past any trim cells
proc bpm_balance::parent {inst} {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set driver_inst [$driver getInst]
    if {[string match *_trim* [$driver_inst getName]]} {
        return [parent $driver_inst]
    }
    return [$driver_inst getName]
}

# Put count cells in front of an instance's clock input, beside it
proc bpm_balance::trim {inst count cell} {
    variable added
    set location [bpm_cts::pin_location [clock_input $inst]]
    for {set index 0} {$index < $count} {incr index} {
        set input [clock_input $inst]
        # The name's last part only: a buffer inserted in a module gets the module's path put in front,
        # and a full name would repeat it (u_regfile/u_fir_active_gate/u_regfile/...), which read_spef
        # then cannot find
        set inst [bpm_cts::buffer_loads [list $input] $location $cell [lindex [split [$inst getName] /] end]_trim]
        lappend added [$inst getName]
    }
}

# Bring siblings (nodes with one parent) to the latest one's mean arrival
proc bpm_balance::level {clock names} {
    variable block
    variable trim_delay
    variable trim_cell
    set means {}
    foreach name $names {
        set inst [$block findInst $name]
        set pins [clock_pins [bpm_cts::output_net $inst]]
        if {![llength $pins]} continue
        dict lappend means [parent $inst] [list $name [mean_arrival $pins]]
    }
    set trims 0
    set nodes 0
    dict for {parent siblings} $means {
        set latest [tcl::mathfunc::max {*}[lmap sibling $siblings {lindex $sibling 1}]]
        foreach sibling $siblings {
            lassign $sibling name mean
            set count [expr {int(round(($latest - $mean) / $trim_delay))}]
            if {$count > 0} {
                trim [$block findInst $name] $count $trim_cell
                incr trims $count
                incr nodes
            }
        }
    }
    estimate_parasitics -placement
    return [list $nodes $trims]
}

# Each clock's clock pins: earliest, latest and mean arrival at the slowest corner
proc bpm_balance::report {} {
    variable block
    lassign [slew_misses] over worst
    utl::info FLW 1146 [format "%d register and SRAM clock pins over 150 ps at tt, worst %.0f ps" $over [expr {$worst * 1000}]]
    foreach clock {core_clk axi_clk link_clk adc_clk} {
        set pins [clock_pins [$block findNet $clock]]
        set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
        utl::info FLW 1143 [format "%s: %d clock pins, %.3f to %.3f ns, mean %.3f ns at the slowest corner" $clock \
                                [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                                [mean_arrival $pins]]
    }
}

# Register and SRAM clock pins over the limit at tt, and the worst
proc bpm_balance::slew_misses {} {
    variable slew_limit
    set over 0
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [typical_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit} {
            incr over
        }
    }
    return [list $over $worst]
}

# Register and SRAM clock pins at tt
# A pin over the limit gets its driver upsized to clkbuf_16; a clkbuf_16 or any other driver gets a
# second clkbuf_16 beside it, on the same input, which takes the half of its loads farther from it.
proc bpm_balance::repair_slew {} {
    variable block
    variable slew_limit
    variable added
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[typical_slew $pin] <= $slew_limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        dict set drivers [[[$net getFirstOutput] getInst] getName] 1
    }
    set upsized 0
    set split 0
    foreach name [dict keys $drivers] {
        set driver [$block findInst $name]
        set master [[$driver getMaster] getName]
        utl::info FLW 1145 "$name ($master) drives clock pins over 150 ps at tt"
        if {[regexp {__clkbuf_(1|2|4|8)$} $master]} {
            replace_cell $driver sky130_fd_sc_hd__clkbuf_16
            incr upsized
            continue
        }
        if {![regexp {__(clkbuf|buf)_} $master]} {
            utl::warn FLW 1144 "$name ($master) drives clock pins over 150 ps at tt and is left as it is"
            continue
        }
        set net [bpm_cts::output_net $driver]
        lassign [bpm_cts::pin_location [output_iterm $driver]] x y
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        set ranked [lsort -real -index 0 [lmap iterm $loads {
            lassign [bpm_cts::pin_location $iterm] load_x load_y
            list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm
        }]]
        set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
        set input_net [[bpm_cts::input_iterm $driver] getNet]
        variable twins
        incr twins
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_twin_$twins]
        $twin setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $twin setPlacementStatus PLACED
        # The net must not share the buffer's name: Verilog readers refuse a wire and a cell of one name
        set twin_net [odb::dbNet_create $block clock_twin_net_$twins]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $input_net
        [$twin findITerm X] connect $twin_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $twin_net
        }
        lappend added [$twin getName]
        incr split
    }
    estimate_parasitics -placement
    return [list [dict size $drivers] $upsized $split]
}

# Repair clock pin slew, up to three times, since a split can leave a half still over
foreach round {1 2 3} {
    lassign [bpm_balance::repair_slew] over upsized split
    utl::info FLW 1140 "clock slew round $round: $over drivers over 150 ps at tt, $upsized upsized, $split split"
}

# Balance each hand-built tree from the leaves up
foreach clock {core_clk axi_clk link_clk} {
    set names_by_level {}
    foreach entry $bpm_tree::node($clock) {
        lassign $entry name level
        if {[$block findInst $name] eq "NULL"} continue
        dict lappend names_by_level $level $name
    }
    foreach levels {leaf {branch sram_branch} {region sram_region} {trunk gate} tap} {
        set names {}
        foreach level $levels {
            if {[dict exists $names_by_level $level]} {
                lappend names {*}[dict get $names_by_level $level]
            }
        }
        if {![llength $names]} continue
        lassign [bpm_balance::level $clock $names] nodes trims
        utl::info FLW 1141 "$clock [join $levels /]: $trims clkbuf_2 in front of $nodes of [llength $names] nodes"
    }
}

# Bring axi_clk to the core_clk mean
# A stage at a time in front of the axi_clk branch driver while that brings the means nearer.
set core_pins [bpm_balance::clock_pins [$block findNet core_clk]]
set core_registers [lmap pin $core_pins {if {[string match */clk? $pin]} continue else {set pin}}]
set axi_pins [bpm_balance::clock_pins [$block findNet axi_clk]]
set axi_branch [$block findInst [lindex [lsearch -inline -index 1 $bpm_tree::node(axi_clk) branch] 0]]
set gap [expr {[bpm_balance::mean_arrival $core_registers] - [bpm_balance::mean_arrival $axi_pins]}]
set stages [expr {max(0, int(floor($gap / $bpm_balance::axi_delay)))}]
bpm_balance::trim $axi_branch $stages $bpm_balance::axi_cell
estimate_parasitics -placement
set gap [expr {[bpm_balance::mean_arrival $core_registers] - [bpm_balance::mean_arrival $axi_pins]}]
while {$gap > $bpm_balance::axi_delay / 2} {
    bpm_balance::trim $axi_branch 1 $bpm_balance::axi_cell
    incr stages
    estimate_parasitics -placement
    set gap [expr {[bpm_balance::mean_arrival $core_registers] - [bpm_balance::mean_arrival $axi_pins]}]
}
utl::info FLW 1142 [format "axi_clk: %d clkbuf_16 in front of its branch, mean %.3f ns before core_clk's" $stages $gap]

# Legalize the added cells and fix them with the trees
detailed_placement
foreach name $bpm_balance::added {
    [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement
bpm_balance::report
