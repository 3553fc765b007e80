# Clock tree check
# Run from the project root: openroad -exit -no_init scripts/check_clocks.tcl
# Without CHECK_MODE it starts one session for each mode and corner and fails if any of them fails.
# A session reads the routed database with its extracted parasitics, reads the mode's SDC with the
# tree built, and measures each clock's insertion delay and skew over all of its sinks, SRAM clock
# pins included. core_clk and axi_clk are timed together, so their sinks are also judged as one group.
# The SDC sets no clock-path slew limit (set_max_transition -clock_path), so slew is not judged here.

set project [pwd]
set results $project/build/bpm/results/sky130hd/bpm/base
set odb [expr {[info exists env(CHECK_ODB)] ? $env(CHECK_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : "[file rootname $odb].spef"}]
set skew_limit [expr {[info exists env(CHECK_SKEW_LIMIT_NS)] ? $env(CHECK_SKEW_LIMIT_NS) : 0.6}]
set insertion_limit [expr {[info exists env(CHECK_INSERTION_LIMIT_NS)] ? $env(CHECK_INSERTION_LIMIT_NS) : 3.5}]
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Start one session for each mode and corner, all at once
if {![info exists env(CHECK_MODE)]} {
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            set env(CHECK_MODE) $mode
            set env(CHECK_CORNER) $corner
            lappend sessions [list $mode $corner [open "|openroad -exit -no_init -threads 1 [info script] 2>@1" r]]
            puts "check_clocks: started $mode $corner"
        }
    }
    unset env(CHECK_MODE) env(CHECK_CORNER)

    # Collect each session's verdict
    set failed 0
    foreach session $sessions {
        lassign $session mode corner channel
        foreach line [split [read $channel] "\n"] {
            if {[string match "check_clocks:*" $line] || [string match "    *" $line] || [string match "*rror*" $line]} {
                puts $line
            }
        }
        if {[catch {close $channel}]} {
            puts "check_clocks: $mode $corner FAILED"
            incr failed
        }
    }
    if {$failed} {
        puts "check_clocks: FAIL in $failed of [llength $sessions] sessions"
        exit 1
    }
    puts "check_clocks: PASS, skew within $skew_limit ns and insertion within $insertion_limit ns everywhere"
    exit 0
}

set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
if {$mode ni $modes || $corner ni $corners} {
    error "check_clocks: unknown mode $mode or corner $corner"
}
foreach file [list $odb $spef] {
    if {![file exists $file]} { error "check_clocks: $file is missing" }
}

# Read the corner's views and the layout
# The SRAMs have only a typical view, which the SDC derates at every corner. The flow extracts the
# parasitics once, with its nominal rules, and every corner reads that one file.
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $project/build/bpm/views/${sram}_TT_1p8V_25C.lib
}
read_db $odb
read_spef $spef

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
source $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Collect each clock's sink latencies
# A sink is a register or SRAM clock pin that the clock reaches. Its latency is the late arrival of
# the clock's rising edge, with the SDC's derates, as a rise or, behind an inverting gate, as a fall.
set latencies [dict create]
set unclocked 0
foreach clock {core_clk axi_clk adc_clk link_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {$rise eq "" || $fall eq ""} {
            puts "check_clocks: $mode $corner no $clock arrival at [get_full_name $pin]"
            incr unclocked
            continue
        }
        set sink [list [expr {min($rise, $fall)}] [get_full_name $pin]]
        dict lappend latencies $clock $sink
        if {$clock in {core_clk axi_clk}} {
            dict lappend latencies core_clk+axi_clk $sink
        }
    }
}

# Judge every clock and the core and axi group
set failures $unclocked
foreach group {core_clk axi_clk adc_clk link_clk core_clk+axi_clk} {
    if {![dict exists $latencies $group]} {
        puts "check_clocks: $mode $corner $group reaches no sink"
        incr failures
        continue
    }
    set sorted [lsort -real -index 0 [dict get $latencies $group]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "check_clocks: %-5s %-12s %-17s sinks %5d  insertion %6.3f ns  skew %6.3f ns  %s" \
        $mode $corner $group [llength $sorted] $latest $skew $verdict]
    puts "    earliest $earliest_pin $earliest"
    puts "    latest   $latest_pin $latest"
}

if {$failures} {
    puts "check_clocks: $mode $corner has $failures groups over $skew_limit ns of skew or $insertion_limit ns of insertion"
    exit 1
}
