# Floorplan and scan check
# Holds the placed database and the flow settings to the floorplan of the plan (section Floorplan),
# reviews R7 and R8, and the scan rules. Run from the project root:
#   openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_ODB names another database; the default is the flow's placed one.

set project [pwd]
set odb_file $project/build/bpm/results/sky130hd/bpm/base/3_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb_file $::env(FLOORPLAN_ODB)
}

# Targets
set target_utilization 45.0
set utilization_tolerance 2.0
set target_aspect 1.6
set aspect_tolerance 0.02
set minimum_edge_distance 40.0
set minimum_macro_distance 60.0
set minimum_band_height 100.0
set stage_distance 100.0
set top_signal_layer met4
set supply_layers {met1 met4 met5}
set pin_sides {
    *_clk north adc_data_* west adc_turn west raw_in* west raw_out* east
    link_word* south link_valid south link_ready south
    s_axi_* north rst_n north scan_* north test_mode north
}

set failures 0
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Read the flow settings
set settings [dict create]
set config [open $project/flow/config.mk]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> key value]} {
        dict set settings $key [string trim $value]
    }
}
close $config
source $project/constraints/scan_chains.tcl

puts "Reading $odb_file"
if {![file exists $odb_file]} {
    puts "FAIL  database               $odb_file does not exist"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1, wider than tall)" $core_width $core_height $aspect $target_aspect]

# Utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (cells with taps %.3f mm2, macros %.3f mm2; target %.0f +/- %.0f)" \
        $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $target_utilization $utilization_tolerance]

# Macro distances to the core edge and to each other
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set nearest_edge 1e9
foreach box $boxes {
    lassign $box name left bottom right top
    set edge [tcl::mathfunc::min [expr {$left - $core_left}] [expr {$bottom - $core_bottom}] \
        [expr {$core_right - $right}] [expr {$core_top - $top}]]
    if {$edge < $nearest_edge} {
        set nearest_edge $edge
        set nearest_edge_macro $name
    }
}
result edge_distance [expr {$nearest_edge >= $minimum_edge_distance}] \
    [format "nearest %.1f um (%s), at least %.0f" $nearest_edge $nearest_edge_macro $minimum_edge_distance]

set nearest_pair 1e9
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] first_name first_left first_bottom first_right first_top
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] second_name second_left second_bottom second_right second_top
        set dx [expr {max(0.0, max($second_left - $first_right, $first_left - $second_right))}]
        set dy [expr {max(0.0, max($second_bottom - $first_top, $first_bottom - $second_top))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest_pair} {
            set nearest_pair $distance
            set nearest_pair_names "$first_name and $second_name"
        }
    }
}
result macro_distance [expr {$nearest_pair >= $minimum_macro_distance}] \
    [format "nearest %.1f um (%s), at least %.0f" $nearest_pair $nearest_pair_names $minimum_macro_distance]

# Keep-outs: no cell over a macro, soft blockages over the history channels and over the channel
# above the upper delay line
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
            incr covered
        }
    }
}
result macro_keepout [expr {$covered == 0}] "$covered cells overlap a macro"
set soft 0
set delay_channel 0
set delay_upper_box [[$block findInst u_fir_engine/u_delay_q/u_macro] getBBox]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
        set box [$blockage getBBox]
        if {[$box yMin] == [$delay_upper_box yMax] && [$box xMin] < [$delay_upper_box xMax] && [$delay_upper_box xMin] < [$box xMax]} {
            set delay_channel 1
        }
    }
}
result channel_blockages [expr {$soft >= 5 && $delay_channel}] \
    "$soft soft blockages over the channels between SRAMs (5 expected), [expr {$delay_channel ? {one} : {none}}] above the upper delay line"

# Orientation: each SRAM data port faces the cells on its nets
# A port faces its logic when the direction from the macro centre to its pins and the direction to
# the cells that they connect make an acute angle. Every read port (dout1) must, since its first flop
# has half a cycle; every write port (din0) too, except on the delay lines, whose read ports face
# each other across the band of multiply-accumulate units and whose write ports face away.
set facing_problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set ports [expr {[string match u_fir_engine/u_delay_* [$inst getName]] ? {dout1} : {din0 dout1}}]
    foreach port $ports {
        set pin_x 0.0
        set pin_y 0.0
        set cell_x 0.0
        set cell_y 0.0
        set pins 0
        set cells 0
        foreach iterm [$inst getITerms] {
            if {![string match $port* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set pin_x [expr {$pin_x + $x}]
            set pin_y [expr {$pin_y + $y}]
            incr pins
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [[$other getInst] getLocation] x y
                set cell_x [expr {$cell_x + $x}]
                set cell_y [expr {$cell_y + $y}]
                incr cells
            }
        }
        if {!$pins || !$cells} {
            continue
        }
        set facing [expr {($pin_x / $pins - $centre_x) * ($cell_x / $cells - $centre_x) + ($pin_y / $pins - $centre_y) * ($cell_y / $cells - $centre_y)}]
        if {$facing <= 0} {
            lappend facing_problems "[$inst getName] $port ([$inst getOrient])"
        }
    }
}
result orientation [expr {![llength $facing_problems]}] \
    [expr {[llength $facing_problems] ? "ports facing away: [join $facing_problems {, }]" : "every SRAM data port faces its logic"}]

# Pass-through band: a macro-free band from edge to edge, holding raw_in and raw_out
set band_low $core_bottom
set band_high $core_bottom
foreach edge [lsort -real [concat $core_bottom $core_top [lmap box $boxes {lindex $box 2}] [lmap box $boxes {lindex $box 4}]]] {
    set low $edge
    set high $core_top
    foreach box $boxes {
        lassign $box name left bottom right top
        if {$bottom >= $low && $bottom < $high} {
            set high $bottom
        }
        if {$bottom < $low && $top > $low} {
            set high $low
        }
    }
    if {$high - $low > $band_high - $band_low} {
        set band_low $low
        set band_high $high
    }
}
set raw_outside 0
foreach bterm [$block getBTerms] {
    if {[string match raw_* [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] found x y
        set y [microns $y]
        if {$y < $band_low || $y > $band_high} {
            incr raw_outside
        }
    }
}
result passthrough_band [expr {$band_high - $band_low >= $minimum_band_height && $raw_outside == 0}] \
    [format "widest macro-free band %.1f to %.1f um; %d raw pins outside it" $band_low $band_high $raw_outside]

# Pass-through stages at their pins
set far_stages 0
set stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set x [microns [lindex [$inst getLocation] 0]]
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[string match u_raw_passthrough/west_* $name]} {
        incr stages
        if {$x - $core_left > $stage_distance} {
            incr far_stages
        }
    } elseif {[string match u_raw_passthrough/east_* $name]} {
        incr stages
        if {$core_right - $x > $stage_distance} {
            incr far_stages
        }
    }
}
result passthrough_stages [expr {$stages == 132 && $far_stages == 0}] \
    "$stages stage registers, $far_stages more than $stage_distance um from their edge"

# Pin sides and layers
set wrong_side {}
set high_pins 0
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern expected} $pin_sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
            set found ""
            if {[$shape xMin] <= [$die xMin]} { set found west }
            if {[$shape xMax] >= [$die xMax]} { set found east }
            if {[$shape yMin] <= [$die yMin]} { set found south }
            if {[$shape yMax] >= [$die yMax]} { set found north }
            if {$found ne $side} {
                lappend wrong_side "$name ($found, not $side)"
            }
        }
    }
}
result pin_sides [expr {![llength $wrong_side]}] \
    [expr {[llength $wrong_side] ? "[llength $wrong_side] pins off their side: [lrange $wrong_side 0 4]" : "every port on its edge"}]
result pin_layers [expr {$high_pins == 0}] "$high_pins pin shapes above $top_signal_layer"

# Routing layers in the flow settings and the grid
set settings_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                lappend grid_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
set signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr signal_wires
    }
}
result routing_layers [expr {$settings_layer eq $top_signal_layer && [llength [lsearch -all -inline -not -exact -regexp $grid_layers [join $supply_layers |]]] == 0}] \
    "MAX_ROUTING_LAYER $settings_layer (target $top_signal_layer), grid on $grid_layers (allowed $supply_layers), $signal_wires routed signal nets"

# Scan flops: every flop is a scan flop
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        incr plain_flops
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
result scan_flops [expr {$plain_flops == 0}] "[llength $scan_flops] scan flops, $plain_flops plain flops"

# Scan chains: trace each from scan_in through SCD and Q to scan_out
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Next scan flop after a net, through the port buffers and scan buffers that repair adds
proc next_in_chain {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend next $inst
        } elseif {[$inst findITerm SCD] eq "NULL" && [$inst findITerm X] ne "NULL" && [llength [$inst getITerms]] <= 6} {
            lappend next {*}[next_in_chain [[$inst findITerm X] getNet]]
        }
    }
    return $next
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm SCD] eq "NULL" && [$inst findITerm X] ne "NULL" && [reaches_port [[$inst findITerm X] getNet] $port]} {
            return 1
        }
    }
    return 0
}

set chained [dict create]
set chain_problems {}
set lengths [dict create]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set last "NULL"
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            lappend chain_problems "chain $chain forks after [llength $members] flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            lappend chain_problems "chain $chain meets [$inst getName] twice"
            break
        }
        dict set chained $inst $chain
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ne $clock} {
            lappend chain_problems "chain $chain ($clock) holds [$inst getName] on $domain"
        }
        lappend members $inst
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$last eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[string match *meta_q* [$last getName]]} {
        lappend chain_problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    dict lappend lengths $clock [llength $members]
    puts [format "      chain %d %-8s %5d flops" $chain $clock [llength $members]]
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
    lappend chain_problems "$unchained scan flops in no chain"
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        lappend chain_problems "$clock chains differ in length: $counts"
    }
}
result scan_chains [expr {![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] "; "] : "[llength $scan_chain_clocks] chains, one domain each, balanced, none ends on a synchronizer"}]

# Verdict
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
