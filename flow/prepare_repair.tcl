# Netlist fixes before placement repair
# Three changes need the final global placement and must come before repair_design: the pass-through
# registers move to their pins, constants that synthesis left behind buffers are tied at their
# loads, and scan_en gets its buffer tree.

set block [ord::get_db_block]
set core [$block getCoreArea]
set db [ord::get_db]

# Pass-through stages at the pins
# Global placement is indifferent to where two flops sit along a straight path, so the first raw_in
# register goes beside its west pin and the second beside its east pin, with their port buffers,
# and the long wire lies between the stages.
set inset [ord::microns_to_dbu 20.0]

proc register_behind {net direction} {
    upvar port_buffers port_buffers
    set port_buffers {}
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$direction eq "in" && ![$iterm isInputSignal]} {
                continue
            }
            if {$direction eq "out" && ![$iterm isOutputSignal]} {
                continue
            }
            if {[$inst findITerm SCD] ne "NULL"} {
                return $inst
            }
            set pin [$inst findITerm [expr {$direction eq "in" ? "X" : "A"}]]
            if {$pin ne "NULL"} {
                lappend port_buffers $inst
                set next [$pin getNet]
            }
        }
        set net $next
    }
    return "NULL"
}

proc place_beside {inst bterm x} {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match raw_in* $name]} {
        set inst [register_behind [$bterm getNet] in]
        set x [$core xMin]
        set step $inset
    } elseif {[string match raw_out* $name]} {
        set inst [register_behind [$bterm getNet] out]
        set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
        set step -$inset
    } else {
        continue
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1040 "no register behind port $name"
    }
    foreach buffer $port_buffers {
        place_beside $buffer $bterm $x
    }
    place_beside $inst $bterm [expr {$x + $step}]
    incr moved
}
utl::info FLW 1041 "Placed $moved pass-through registers beside their pins."

# Constants behind buffers
# Synthesis keeps a constant that enters a kept module as a port, so inside it a tie cell drives
# inverters and buffers whose nets cross the module. The timer never repairs a constant net, so
# these are dissolved and each load is tied on its own below.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

set values [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        foreach {pin value} {HI 1 LO 0} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                lappend pending $net $value
            }
        }
    }
}
set constant_cells {}
while {[llength $pending]} {
    set pending [lassign $pending net value]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> clock kind]} {
            continue
        }
        set output_net [[output_pin $inst] getNet]
        if {$output_net eq "NULL" || [llength [$output_net getBTerms]]} {
            continue
        }
        dict set values $inst [expr {$kind eq "inv" ? 1 - $value : $value}]
        lappend constant_cells $inst
        lappend pending $output_net [dict get $values $inst]
    }
}
if {[llength $constant_cells]} {
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] constant_tie]
    set tie_nets [dict create]
    foreach {pin value} {HI 1 LO 0} {
        set net [odb::dbNet_create $block constant_tie_$pin]
        [$tie findITerm $pin] connect $net
        dict set tie_nets $value $net
    }
    lassign [$core ll] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set retied 0
    foreach inst $constant_cells {
        set output_net [[output_pin $inst] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $values [$iterm getInst]]} {
                $iterm disconnect
                $iterm connect [dict get $tie_nets [dict get $values $inst]]
                incr retied
            }
        }
    }
    foreach inst $constant_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    utl::info FLW 1042 "Removed [llength $constant_cells] buffers and inverters on constants and tied $retied loads."
    foreach pin {HI LO} {
        repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/$pin]
    }
}

# Scan enable tree
# scan_en is held constant in both modes, so repair never buffers it. Its pins are taken along a
# serpentine of 40 um bands through the final placement, 24 to a leaf buf_4 and 8 buffers to a
# buf_8 above, up to the port.
proc serpentine {iterms} {
    set keyed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / 40.0)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set level_pins {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend level_pins $iterm
    }
}
set level_pins [serpentine $level_pins]
set fanout 24
set master [$db findMaster sky130_fd_sc_hd__buf_4]
set level 0
set buffers 0
while {[llength $level_pins] > 8} {
    set inputs {}
    for {set first 0} {$first < [llength $level_pins]} {incr first $fanout} {
        set group [lrange $level_pins $first [expr {$first + $fanout - 1}]]
        set name "scan_en_tree_${level}_[llength $inputs]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr buffers
    }
    set level_pins [serpentine $inputs]
    set fanout 8
    set master [$db findMaster sky130_fd_sc_hd__buf_8]
    incr level
}
foreach iterm $level_pins {
    $iterm connect $scan_enable
}
utl::info FLW 1013 "scan_en tree: $buffers buffers in $level levels."

# Free the test inputs for repair
# scan_en and test_mode are held by case analysis in both modes, so repair_design would skip their
# nets and leave their slew and capacitance unchecked. place_repair.tcl holds them again.
unset_case_analysis [get_ports {scan_en test_mode}]
