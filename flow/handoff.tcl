# Hand-off views of bpm

set start [clock seconds]
set project $::env(PROJECT_DIR)
set out $::env(HANDOFF_DIR)

# One session writes one part, as scripts/handoff.sh asks: views (abstract and netlists), corner
# (parasitics and timing model of HANDOFF_CORNER) or sdc (constraints of HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set rc_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

# Read the corner's cells and the SRAMs
# The SRAMs have only a typical view, so the same file serves every corner.
proc read_libraries {corner} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach library $::env(SRAM_LIBS) {
        read_liberty $library
    }
}

# Load the corner's parasitics, and write the hand-off SPEF unless it is there already
# HANDOFF_PARASITICS is placement (estimates, for trials before routing), extract, or the folder of
# the sign-off run's SPEF files. The SPEF is read with the divider that it declares.
proc load_parasitics {corner written} {
    global out rc_of
    set spef $out/spef/bpm_$corner.spef
    set source $::env(HANDOFF_PARASITICS)
    if {$source eq "placement"} {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement {*}[expr {$written ? "" : "-spef_file $spef"}]
        return
    }
    if {!$written && $source eq "extract"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_of $corner].calibre
        write_spef $spef
    } elseif {!$written} {
        # The sign-off run declares | as the divider, because its names hold slashes. A netlist read
        # from Verilog finds those names only under the usual /, so the copy declares / again.
        exec sed {0,/^\*DIVIDER |$/s//*DIVIDER \//} $source/$corner.spef > $spef
    }
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0 && ![string match "\*D_NET*" $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Read a mode's constraints as signed off, with clocks propagated
# The routed database has its clock trees, so the port budgets count from the trees' mean arrival.
# A placed one has none, and its clock nets are timed unbuffered.
proc read_mode {mode} {
    global project
    set ::clock_tree_built [expr {$::env(HANDOFF_PARASITICS) ne "placement"}]
    set here [pwd]
    cd $project
    source constraints/$mode.sdc
    cd $here
    set_propagated_clock [all_clocks]
}

read_db $::env(HANDOFF_ODB)
puts "handoff: $step read [file tail $::env(HANDOFF_ODB)] ([elapsed])"

if {$step eq "views"} {
    # Write the abstract
    # Every layer that the block uses is blocked over its whole area.
    write_abstract_lef -bloat_occupied_layers $out/bpm.lef

    # Write the netlists, with and without supplies
    # Fill, tap and decap cells have no signal pin and are left out of the netlist without supplies.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {![$master isBlock] && !$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/bpm.v
    write_verilog -include_pwr_gnd $out/bpm_power.v
    puts "handoff: views written ([elapsed])"
    exit
}

if {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    read_libraries $corner
    load_parasitics $corner 0
    puts "handoff: $corner parasitics loaded ([elapsed])"
    # Ideal input drive: write_timing_model would count the clock port's driving cell into every arc
    set ::bpm_model_drive ideal
    read_mode func

    # Find whether a port path passes an SRAM
    set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
    set sram_pins [get_pins -of_objects $srams]
    set sram_paths [expr {[llength [find_timing_paths -from [all_inputs -no_clocks] -through $sram_pins -unconstrained]]
        + [llength [find_timing_paths -through $sram_pins -to [all_outputs] -unconstrained]]}]
    puts "handoff: $corner [expr {$sram_paths ? "port paths pass" : "no port path passes"}] the [llength $srams] SRAMs ([elapsed])"

    # Write the timing model
    # write_timing_model sets the port delays, loads and derates aside, so its arcs carry no OCV.
    set library $out/lib/bpm_$corner.lib
    write_timing_model -library_name bpm_$corner -cell_name bpm $library
    puts "handoff: $corner timing model written ([elapsed])"

    # Say what the model rests on
    if {$::env(HANDOFF_PARASITICS) eq "placement"} {
        set parasitics "placement estimates"
    } elseif {$::env(HANDOFF_PARASITICS) eq "extract"} {
        set parasitics "parasitics extracted here"
    } else {
        set parasitics "the sign-off run's parasitics"
    }
    set note "bpm at $corner, mode func, from [file tail $::env(HANDOFF_ODB)] with $parasitics"
    append note [expr {$::clock_tree_built ? ", clocks propagated" : ", clocks propagated through unbuffered nets"}]
    append note ", without OCV derates"
    if {$sram_paths} {
        append note ". ESTIMATE: port paths pass an SRAM, whose view is typical only"
    } else {
        append note ". No port path passes an SRAM"
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
        error "handoff: no comment attribute in $library"
    }

    # Close the cell's area attribute, which write_timing_model leaves without its semicolon
    regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff: $note"

    if {$corner eq "tt_025C_1v80"} {
        write_sdc -no_timestamp $out/sdc/bpm_func.sdc
        puts "handoff: func constraints written ([elapsed])"
    }
    exit
}

if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_libraries tt_025C_1v80
    load_parasitics tt_025C_1v80 1
    read_mode $mode
    write_sdc -no_timestamp $out/sdc/bpm_$mode.sdc
    puts "handoff: $mode constraints written ([elapsed])"
    exit
}

error "handoff: unknown step $step"
