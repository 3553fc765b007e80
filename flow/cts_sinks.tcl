# SRAM clock pins, clock gates and branch balance, after the tree builder
# cts_trunk.tcl took the SRAM clock pins and the clock gates off their clocks. Here each joins its
# clock's register tree where its latency (for a gate, its registers') meets the mean of the clock's
# ungated registers, so each SRAM is clocked with the registers that it talks to; then the two adc_clk
# branches are brought together.

set_propagated_clock [all_clocks]

# Farthest that a leaf net reaches to an SRAM clock pin, in um
set bpm_cts::sram_reach 150.0

# Nets below a net through buffers and inverters (not clock gates) that drive registers; a net that
# drives only SRAM clock pins is none, so that SRAM buffers never feed each other
proc bpm_cts::leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkinv|inv)_} $master] && ![[$inst getMaster] isBlock]} {
            # The tree builder's dummy loads drive nothing
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_nets $output]
            }
        } elseif {![regexp {__s?dlclkp_} $master] && ![[$inst getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

# The leaf net of a clock whose driver is nearest to a pin
proc bpm_cts::nearest_leaf {iterm clock} {
    variable block
    variable root_net
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 1e9
    foreach net [leaf_nets [$block findNet $root_net($clock)]] {
        lassign [pin_location [$net getFirstOutput]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Mean latency of some clock pins, at the slowest corner loaded
proc bpm_cts::mean_latency {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins [iterm_name $iterm]]
        set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Latest latency of some clock pins, at the slowest corner loaded
proc bpm_cts::latest_latency {iterms} {
    set latest 0.0
    foreach iterm $iterms {
        set pin [get_pins [iterm_name $iterm]]
        set latest [expr {max($latest, min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]))}]
    }
    return $latest
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc bpm_cts::register_pins {net} {
    set gated {}
    set found {}
    foreach iterm [sinks $net gated] {
        if {![regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    foreach gated_net $gated {
        lappend found {*}[register_pins $gated_net]
    }
    return $found
}

# Each clock's mean latency over its ungated registers, the target for gates, and the latest, the
# target for SRAMs
foreach clock [lsort -unique [lmap entry [concat $bpm_cts::sram_pins $bpm_cts::gate_pins] {lindex $entry 2}]] {
    set registers [bpm_cts::register_pins [$bpm_cts::block findNet $bpm_cts::root_net($clock)]]
    set target($clock) [bpm_cts::mean_latency $registers]
    set latest($clock) [bpm_cts::latest_latency $registers]
}

# Move a clock input up the tree, a level at a time, while that brings a latency nearer to a target.
# The latency is measured by a command; only the tree builder's buffers are climbed, never a root, trunk
# or tap. Gives the levels climbed and the last gap.
proc bpm_cts::climb {input measure target} {
    set gap [expr {[{*}$measure] - $target}]
    set moves 0
    while {$gap > 0.0} {
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {![string match clkbuf_* [$driver getName]]} break
        set lower [$input getNet]
        $input disconnect
        $input connect [[input_iterm $driver] getNet]
        estimate_parasitics -placement
        set moved [expr {[{*}$measure] - $target}]
        if {abs($moved) >= abs($gap)} {
            $input disconnect
            $input connect $lower
            estimate_parasitics -placement
            break
        }
        set gap $moved
        incr moves
    }
    return [list $moves $gap]
}

# Join each SRAM clock pin within its clock's registers
# A pin within reach of a leaf driver joins that leaf net. A farther one gets a clkbuf_8 beside the
# nearest leaf driver, fed by the same net, to drive the long wire. The pin, or its buffer, then climbs
# the tree while it is later than the clock's latest register and the climb brings it nearer to that.
# Climbing towards the mean (route 4) took the sine table's clock pin a level up, 0.223 ns before the
# adc_clk mean and about 0.3 ns before its earliest register, which made the clock's spread 0.685 ns.
foreach entry $bpm_cts::sram_pins {
    lassign $entry inst_name pin_name clock
    set iterm [[$bpm_cts::block findInst $inst_name] findITerm $pin_name]
    lassign [bpm_cts::nearest_leaf $iterm $clock] net distance
    set driver [[$net getFirstOutput] getInst]
    $iterm connect $net
    # The estimator refuses an insertion after a connection that it has not seen (EST-0104)
    estimate_parasitics -placement
    set input $iterm
    if {$distance > $bpm_cts::sram_reach} {
        set buffer [bpm_cts::buffer_loads [list $iterm] [bpm_cts::pin_location [$driver findITerm X]] \
                        sky130_fd_sc_hd__clkbuf_8 ${clock}_sram]
        set input [bpm_cts::input_iterm $buffer]
        estimate_parasitics -placement
    }
    lassign [bpm_cts::climb $input [list bpm_cts::mean_latency [list $iterm]] $latest($clock)] moves gap
    utl::info FLW 1120 [format "%s/%s %.0f um from the nearest leaf driver, %s, up %d levels, %.3f ns from the latest %s register" \
                            $inst_name $pin_name $distance [expr {$input eq $iterm ? "direct" : "buffered"}] $moves $gap $clock]
}

# Join each clock gate where its registers meet their clock's mean
# A gate starts on the leaf net nearest to it, and its clock input then climbs the tree while that
# brings its registers nearer to the mean.
foreach entry $bpm_cts::gate_pins {
    lassign $entry inst_name pin_name clock
    set gate [$bpm_cts::block findInst $inst_name]
    set clock_pin [$gate findITerm $pin_name]
    lassign [bpm_cts::nearest_leaf $clock_pin $clock] net distance
    $clock_pin connect $net
    estimate_parasitics -placement
    set registers [bpm_cts::register_pins [bpm_cts::output_net $gate]]
    lassign [bpm_cts::climb $clock_pin [list bpm_cts::mean_latency $registers] $target($clock)] moves gap
    utl::info FLW 1121 [format "%s on %s, up %d levels, %.3f ns from the %s mean" \
                            $inst_name [[$clock_pin getNet] getName] $moves $gap $clock]
}

# Bring the adc_clk branches together
# A clock cell goes in front of the branch whose registers are earlier on average, beside its root or
# tap, while that brings the two means nearer: delay cells of about 1.1 ns at the slow corner while the
# gap is wider than 1.2 ns, else clkbuf_2.
lassign $bpm_cts::adc_taps west_root_name east_tap_name
set west_registers [bpm_cts::register_pins [bpm_cts::output_net [$bpm_cts::block findInst $west_root_name]]]
set east_registers [bpm_cts::register_pins [bpm_cts::output_net [$bpm_cts::block findInst $east_tap_name]]]
set front(west) [$bpm_cts::block findInst $west_root_name]
set front(east) [$bpm_cts::block findInst $east_tap_name]
set gap [expr {[bpm_cts::mean_latency $west_registers] - [bpm_cts::mean_latency $east_registers]}]
set delay_cells {}
while {[llength $delay_cells] < 16} {
    set branch [expr {$gap > 0.0 ? "east" : "west"}]
    set cell [expr {abs($gap) > 1.2 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    set location [bpm_cts::pin_location [bpm_cts::input_iterm $front($branch)]]
    set added [bpm_cts::buffer_loads [list [bpm_cts::input_iterm $front($branch)]] $location $cell adc_clk_${branch}_delay]
    estimate_parasitics -placement
    set new_gap [expr {[bpm_cts::mean_latency $west_registers] - [bpm_cts::mean_latency $east_registers]}]
    if {abs($new_gap) >= abs($gap)} {
        remove_buffers [$added getName]
        estimate_parasitics -placement
        break
    }
    set gap $new_gap
    set front($branch) $added
    lappend delay_cells $branch
}
utl::info FLW 1122 [format "adc_clk branches: %d cells in front of the west, %d of the east; east mean %.3f ns after the west" \
                        [llength [lsearch -all $delay_cells west]] [llength [lsearch -all $delay_cells east]] [expr {-$gap}]]

# Bring each SRAM clock pin that is early up to its clock's mean
# Climbing only moves a late pin up the tree, a level at a time, and can leave it early (route 4: the
# sine table's clock pin 0.223 ns before the adc_clk mean after one level, a 0.685 ns spread; a clkbuf_2
# in front of it was later by more than that). A clock buffer goes in front of the pin, beside it, of
# the size that brings the pin nearest to the mean of all the clock's registers, both adc_clk branches
# included, while that gains.
set adc_registers [concat $west_registers $east_registers]
foreach entry $bpm_cts::sram_pins {
    lassign $entry inst_name pin_name clock
    set iterm [[$bpm_cts::block findInst $inst_name] findITerm $pin_name]
    set registers [expr {$clock eq "adc_clk" ? $adc_registers
                         : [bpm_cts::register_pins [$bpm_cts::block findNet $bpm_cts::root_net($clock)]]}]
    set mean [bpm_cts::mean_latency $registers]
    set gap [expr {[bpm_cts::mean_latency [list $iterm]] - $mean}]
    set trims {}
    while {$gap < 0.0 && [llength $trims] < 4} {
        set best_cell ""
        set best_gap $gap
        foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2} {
            set added [bpm_cts::buffer_loads [list $iterm] [bpm_cts::pin_location $iterm] sky130_fd_sc_hd__$cell \
                           ${clock}_sram_trim]
            estimate_parasitics -placement
            set new_gap [expr {[bpm_cts::mean_latency [list $iterm]] - $mean}]
            remove_buffers [$added getName]
            estimate_parasitics -placement
            if {abs($new_gap) < abs($best_gap)} {
                set best_cell $cell
                set best_gap $new_gap
            }
        }
        if {$best_cell eq ""} break
        bpm_cts::buffer_loads [list $iterm] [bpm_cts::pin_location $iterm] sky130_fd_sc_hd__$best_cell ${clock}_sram_trim
        estimate_parasitics -placement
        set gap [expr {[bpm_cts::mean_latency [list $iterm]] - $mean}]
        lappend trims $best_cell
    }
    utl::info FLW 1123 [format "%s/%s: %s in front, %.3f ns from the mean of the %s registers" \
                            $inst_name $pin_name [expr {[llength $trims] ? [join $trims ", "] : "nothing"}] $gap $clock]
}
