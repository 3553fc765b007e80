# Hand-built clock trees
# core_clk, axi_clk and link_clk are built here level by level, every buffer placed at the centre of
# what it drives. Sinks are grouped by halving their spread along its longer side, or at an empty gap
# wider than gap_limit, so that no group straddles a macro or joins two distant register groups.
# Sourced by cts_trunk.tcl, whose procs it uses.

namespace eval bpm_tree {
    variable block [ord::get_db_block]
    variable driver_cell sky130_fd_sc_hd__clkbuf_16
    variable sram_cell sky130_fd_sc_hd__clkbuf_4
    # Most clock pins on one leaf: 20 pins and their wire stay near 110 fF, which a clkbuf_16
    # drives with about 120 ps of transition at tt
    variable leaf_size 20
    # Most loads of a branch, a regional driver, an SRAM regional driver and a trunk buffer
    variable fanout 6
    variable region_fanout 4
    variable sram_fanout 2
    variable trunk_fanout 2
    # Widest empty gap inside a leaf, and inside a branch, in um
    variable leaf_gap 150.0
    variable branch_gap 300.0
    # Every hand-built buffer, and each tree's nodes for the balance after legalisation:
    # node(clock) is a list of {buffer level clock-pins-below}
    variable buffers {}
    variable node
}

# Split points {x y item} into groups of at most size
# The widest empty gap on either axis is cut first if it is wider than gap (0: none), else the points
# are halved by count along the longer side, in proportion to the groups that each half needs.
proc bpm_tree::split {points size {gap_limit 0}} {
    set count [llength $points]
    if {$count <= 1} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]

    # Cut the widest gap on either axis if it is wider than the limit
    set cut 0
    set widest $gap_limit
    foreach gap_axis [expr {$gap_limit > 0 ? {0 1} : {}}] {
        set along [lsort -real -index $gap_axis $points]
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $along $index $gap_axis] - [lindex $along [expr {$index - 1}] $gap_axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
                set sorted $along
            }
        }
    }
    if {!$cut} {
        if {$count <= $size} { return [list $points] }
        set groups [expr {int(ceil(double($count) / $size))}]
        set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    }
    return [concat [split [lrange $sorted 0 [expr {$cut - 1}]] $size $gap_limit] \
                [split [lrange $sorted $cut end] $size $gap_limit]]
}

# Points of some pins, each with its weight (the clock pins below it)
proc bpm_tree::points {iterms {weights {}}} {
    set points {}
    foreach iterm $iterms weight [expr {[llength $weights] ? $weights : [lrepeat [llength $iterms] 1]}] {
        lassign [bpm_cts::pin_location $iterm] x y
        lappend points [list $x $y [list $iterm $weight]]
    }
    return $points
}

# Weighted centre of a group of points
proc bpm_tree::group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach point $group {
        lassign $point x y payload
        set weight [lindex $payload 1]
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr total $weight
    }
    return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}] $total]
}

# Drive each group of pins from a new buffer at its weighted centre; gives the new buffers' inputs
# and the clock pins below each
proc bpm_tree::drive_groups {clock groups level cell {location {}}} {
    variable buffers
    variable node
    set inputs {}
    set weights {}
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y total
        if {[llength $location]} {
            lassign $location x y
        }
        set loads [lmap point $group {lindex $point 2 0}]
        set buffer [bpm_cts::buffer_loads $loads [list $x $y] $cell ${clock}_${level}_$index]
        lappend buffers [$buffer getName]
        lappend node($clock) [list [$buffer getName] $level $total]
        lappend inputs [bpm_cts::input_iterm $buffer]
        lappend weights $total
        incr index
    }
    return [list $inputs $weights]
}

# Leaves, then drivers of at most fanout loads, until the loads fit one driver; gives its input
proc bpm_tree::build {clock iterms levels} {
    variable leaf_size
    variable leaf_gap
    variable fanout
    variable driver_cell
    lassign [drive_groups $clock [split [points $iterms] $leaf_size $leaf_gap] [lindex $levels 0] $driver_cell] inputs weights
    foreach level [lrange $levels 1 end] {
        set groups [split [points $inputs $weights] $fanout]
        lassign [drive_groups $clock $groups $level $driver_cell] inputs weights
    }
    return [list $inputs $weights]
}

# Register clock pins on a net, and the SRAM and clock gate clock pins
proc bpm_tree::classify {net} {
    set registers {}
    set srams {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend srams $iterm
        } elseif {[regexp {__s?dlclkp_} [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    return [list $registers $srams $gates]
}

# Drive pins from a root beside the clock's port; a single pin far away gets repeaters on the wire
proc bpm_tree::root {clock inputs} {
    variable buffers
    set root [bpm_cts::buffer_loads $inputs [bpm_cts::root_location $clock] $bpm_cts::trunk_cell ${clock}_root]
    lappend buffers [$root getName]
    if {[llength $inputs] == 1} {
        foreach repeater [bpm_cts::repeat_to [lindex $inputs 0] ${clock}_trunk] {
            lappend buffers [$repeater getName]
        }
    }
    return $root
}

# Clock pins on a net and below it, gated ones included
proc bpm_tree::count_sinks {net} {
    set gated {}
    set count [llength [bpm_cts::sinks $net gated]]
    foreach gated_net $gated {
        incr count [count_sinks $gated_net]
    }
    return $count
}

# core_clk
# Free registers: leaf, branch, regional driver, trunk. Gated registers get
# leaves and branches below their gate, and a clkbuf_16 beside the gate drives the branches, since an
# sdlclkp_2 would take about 0.9 ns on a branch net. The gate's clock input hangs on the root net beside
# the trunk buffers, so the gate and its buffer stand in for the trunk and regional stages. On the trunk
# they made the gated registers one stage later than the rest, and the balance then delayed every other
# branch by about 0.5 ns to match.
set net [$bpm_tree::block findNet core_clk]
set before [bpm_tree::count_sinks $net]
lassign [bpm_tree::classify $net] registers srams gates

foreach gate $gates {
    set gate_inst [$gate getInst]
    set gate_net [bpm_cts::output_net $gate_inst]
    set gate_name core_clk_[lindex [file split [$gate_inst getName]] end-1]
    lassign [bpm_tree::build $gate_name [lindex [bpm_tree::classify $gate_net] 0] {leaf branch}] inputs weights
    set total [tcl::mathop::+ {*}$weights]
    set gate_buffer [bpm_cts::buffer_loads $inputs [bpm_cts::pin_location [$gate_inst findITerm GCLK]] \
                         $bpm_tree::driver_cell ${gate_name}_driver]
    lappend bpm_tree::buffers [$gate_buffer getName]
    lappend bpm_tree::node(core_clk) {*}$bpm_tree::node($gate_name) [list [$gate_buffer getName] gate_driver $total] \
        [list [$gate_inst getName] gate $total]
}

lassign [bpm_tree::drive_groups core_clk [bpm_tree::split [bpm_tree::points $registers] $bpm_tree::leaf_size $bpm_tree::leaf_gap] \
             leaf $bpm_tree::driver_cell] leaf_inputs leaf_weights
lassign [bpm_tree::drive_groups core_clk [bpm_tree::split [bpm_tree::points $leaf_inputs $leaf_weights] $bpm_tree::fanout \
                                              $bpm_tree::branch_gap] branch $bpm_tree::driver_cell] branch_inputs branch_weights
lassign [bpm_tree::drive_groups core_clk [bpm_tree::split [bpm_tree::points $branch_inputs $branch_weights] \
                                              $bpm_tree::region_fanout] region $bpm_tree::driver_cell] region_inputs region_weights

# SRAM clock pins
# The pins sit on macro edges up to 650 um from the nearest registers, so they get a tree of their
# own down from the trunk (SRAM region, branch, leaf), which keeps their wire off the register nets;
# the balance then trims them to the register mean.
set sram_leaves {}
set index 0
foreach sram $srams {
    set leaf [bpm_cts::buffer_loads [list $sram] [bpm_cts::pin_location $sram] $bpm_tree::sram_cell core_clk_sram_$index]
    lappend bpm_tree::buffers [$leaf getName]
    lappend bpm_tree::node(core_clk) [list [$leaf getName] leaf 1]
    lappend sram_leaves [bpm_cts::input_iterm $leaf]
    incr index
}
lassign [bpm_tree::drive_groups core_clk [bpm_tree::split [bpm_tree::points $sram_leaves] $bpm_tree::sram_fanout \
                                              $bpm_tree::branch_gap] sram_branch $bpm_tree::driver_cell] inputs weights
lassign [bpm_tree::drive_groups core_clk [bpm_tree::split [bpm_tree::points $inputs $weights] $bpm_tree::sram_fanout] \
             sram_region $bpm_tree::driver_cell] inputs weights
lappend region_inputs {*}$inputs
lappend region_weights {*}$weights

# Trunk buffers side by side at the centre of all the clock pins, each driving the regional drivers of
# one direction, so that the root drives one short stub and no trunk net carries the whole die
set region_points [bpm_tree::points $region_inputs $region_weights]
set centre [lrange [bpm_tree::group_centre $region_points] 0 1]
lassign [bpm_tree::drive_groups core_clk [bpm_tree::split $region_points $bpm_tree::trunk_fanout] trunk $bpm_tree::driver_cell \
             $centre] trunk_inputs trunk_weights
bpm_tree::root core_clk [concat $trunk_inputs $gates]
set after [bpm_tree::count_sinks $net]
utl::info FLW 1131 "core_clk: $before sinks before the tree, $after after; [llength $leaf_inputs] register leaves, [llength $branch_inputs] branches, [llength $region_inputs] regional drivers, [llength $gates] gates on the root"
if {$before != $after} {
    utl::error FLW 1132 "core_clk lost sinks in the tree"
}

# axi_clk
# Leaves and one branch driver; cts_balance.tcl puts buffers in front of the branch to bring its mean
# to core_clk's.
set net [$bpm_tree::block findNet axi_clk]
set before [bpm_tree::count_sinks $net]
lassign [bpm_tree::build axi_clk [lindex [bpm_tree::classify $net] 0] leaf] inputs weights
lassign [bpm_tree::drive_groups axi_clk [list [bpm_tree::points $inputs $weights]] branch $bpm_tree::driver_cell] inputs
bpm_tree::root axi_clk [lindex $inputs 0]
utl::info FLW 1131 "axi_clk: $before sinks before the tree, [bpm_tree::count_sinks $net] after"

# link_clk
# Its registers sit in groups up to 1.3 mm apart (link_tx with the port registers, the link reset
# synchronizers and the monitor), and every one of them counts as a port register at sign-off.
# Leaves are split at gaps wider than branch_gap into groups, each under a tap of its own at its
# centre; the taps hang on a trunk buffer at the middle of their span, reached from the root by
# repeaters, so that no net carries clock across the whole span. On route 4 one tap at the weighted
# centre drove all seven leaves over 1.1 mm of wire: 1.17 ns of slew at the far leaves' inputs.
# cts_balance.tcl brings the leaves and taps together.
set net [$bpm_tree::block findNet link_clk]
set before [bpm_tree::count_sinks $net]
lassign [bpm_tree::build link_clk [lindex [bpm_tree::classify $net] 0] leaf] inputs weights
set tap_groups [bpm_tree::split [bpm_tree::points $inputs $weights] $bpm_tree::fanout $bpm_tree::branch_gap]
lassign [bpm_tree::drive_groups link_clk $tap_groups tap $bpm_tree::driver_cell] inputs weights
if {[llength $inputs] > 1} {
    set xs [lmap input $inputs {lindex [bpm_cts::pin_location $input] 0}]
    set ys [lmap input $inputs {lindex [bpm_cts::pin_location $input] 1}]
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    lassign [bpm_tree::drive_groups link_clk [list [bpm_tree::points $inputs $weights]] trunk $bpm_tree::driver_cell \
                 $middle] inputs
}
bpm_tree::root link_clk [lindex $inputs 0]
utl::info FLW 1131 "link_clk: $before sinks before the tree, [bpm_tree::count_sinks $net] after; [llength $tap_groups] taps"
