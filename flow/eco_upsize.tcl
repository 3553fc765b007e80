# Driver upsizing on extracted parasitics
# repair_design, on placement estimates, counts these nets as repaired and leaves them: on the closure
# run's ECO round it left 82 pins over the slew limit at ss in its own estimate and 380 once extracted,
# most on o21ai_1 and nor2_1 drivers of 40 fF in the position multipliers, whose rise slew is 1.28 ns.
# A larger cell of the same function keeps its pins, so the net's parasitics stay annotated.

namespace eval bpm_upsize {
    variable corner ss_100C_1v60
    # Slew target below the SDC's 0.75 ns, for the change that routing again makes
    variable target 0.60
    # Repeaters on a data net: nearest load group and longest wire between them, in um
    variable shortest 300.0
    variable step 400.0
    variable skip {__(diode|conb|dlclkp|sdlclkp|dlygate|fill|tap|decap)}
}

# Worst slew on a net at the slow corner, over its driver and loads
proc bpm_upsize::net_slew {net} {
    variable corner
    set scene [sta::find_scene $corner]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 4])}]
        }
    }
    return $worst
}

# Larger cells of an instance's function, smallest first
proc bpm_upsize::larger_cells {master} {
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> base size]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size && ![get_property $cell dont_use]} {
            lappend found [list $other $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

# Drivers of the nets with a pin over the slew limit at the slow corner, clock trees aside
proc bpm_upsize::drivers {report} {
    variable skip
    set handle [open $report]
    set text [read $handle]
    close $handle
    set drivers [dict create]
    set clock_nets [dict create]
    foreach net [bpm_eco_clock::tree_nets] {
        dict set clock_nets [$net getName] 1
    }
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            set db_net [[sta::sta_to_db_pin $driver] getNet]
            if {[regexp $skip $master] || [dict exists $clock_nets [$db_net getName]]} continue
            dict set drivers [get_full_name $inst] [list [get_full_name $net] $db_net]
        }
    }
    return $drivers
}

# Upsize each driver to the smallest cell that brings its net under the target
# A net still over the target with its largest driver, and with loads 300 um or more away, gets at
# least two buf_8 repeaters from the clock repair (eco_clocks.tcl), since its wire is the cause: on the
# closure run's round a buf_16 drove history D input din0[26] 764 um away with 0.37 ns at its output
# and 1.04 ns at the pin, over 0.27 pF of wire.
proc bpm_upsize::run {label directory} {
    variable corner
    variable target
    variable shortest
    variable step
    set report $directory/${label}_slew.rpt
    report_check_types -max_slew -scenes $corner -violators > $report
    set drivers [drivers $report]
    set upsized 0
    set repeated 0
    set short 0
    dict for {name entry} $drivers {
        lassign $entry net_name db_net
        set inst [get_cells $name]
        set net [get_nets $net_name]
        set before [net_slew $net]
        set chosen ""
        foreach cell [larger_cells [get_property $inst ref_name]] {
            replace_cell $inst $cell
            set chosen $cell
            if {[net_slew $net] <= $target} break
        }
        if {$chosen eq ""} {
            set chosen [get_property $inst ref_name]
        }
        set after [net_slew $net]
        if {$after > $target} {
            if {[bpm_eco_clock::repeat $db_net sky130_fd_sc_hd__buf_8 SIGNAL \
                     $shortest $step]} {
                incr repeated
                continue
            }
            incr short
        }
        utl::info FLW 1222 [format "%s upsized to %s: %.3f to %.3f ns" $name $chosen $before $after]
        incr upsized
    }
    utl::info FLW 1223 "$label: [dict size $drivers] drivers over the slew limit, $upsized upsized, $repeated repeated, $short still over $target ns"
    return $upsized
}

# Buffer each macro output over its capacitance limit at the slow corner
# repair_design judges these nets on placement estimates: on closure run 3 the second round's repair
# left u_fir_engine/u_delay_q dout1[16] at 28.89 fF once extracted (limit 27.56). A buf_8 beside the
# pin takes all its loads, so the macro drives a few um of wire and one input.
proc bpm_upsize::macro_outputs {label directory} {
    variable corner
    set report $directory/${label}_capacitance.rpt
    report_check_types -max_capacitance -scenes $corner -violators > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set buffered 0
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} {
            utl::warn FLW 1225 "$name is over its capacitance limit and is left to repair_design"
            continue
        }
        set loads [lmap load [[$iterm getNet] getITerms] {if {[$load isInputSignal]} {set load} else continue}]
        lassign [bpm_eco_clock::location $iterm] x y
        bpm_eco_clock::repeater $loads $x $y sky130_fd_sc_hd__buf_8 SIGNAL
        utl::info FLW 1226 "$name: a buf_8 beside the pin takes its [llength $loads] loads"
        incr buffered
    }
    return $buffered
}
