# ECO round on the routed database

set round $::env(ECO_ROUND)
set directory $::env(ECO_DIR)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set start [clock seconds]

# Read the libraries at each corner
# The SRAMs have only a typical view, derated in the SDC, so the same file serves every corner.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach library $::env(SRAM_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_ROUND_INPUT)

# Apply the platform's wire RC and unused cells
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Read the functional constraints against the built tree
source $::env(PROJECT_DIR)/flow/strict_sdc.tcl
set ::clock_tree_built 1
source $::env(BPM_SDC)

# Count the misses at every corner
proc report_misses {label} {
    global corners directory round
    set summary [dict create]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {side kind} {max setup min hold} {
            dict set summary ${kind}_wns_$corner [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]]
            dict set summary ${kind}_tns_$corner [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
        foreach {check name} {-max_slew slew -max_capacitance capacitance} {
            set file $directory/round_${round}_${label}_${name}_$corner.rpt
            report_check_types $check -scenes $corner -violators > $file
            dict set summary ${name}_$corner [regexp -all {\(VIOLATED\)} [read_file $file]]
        }
    }
    dict set summary setup_endpoints [sta::endpoint_violation_count max]
    dict set summary hold_endpoints [sta::endpoint_violation_count min]
    dict for {key value} $summary {
        utl::info FLW 1210 "round $round $label: $key $value"
    }
    return $summary
}

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

# Signal nets of an instance
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Mark the signal nets of an instance for routing again
proc touch_nets {inst {types {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}}} {
    global touched
    foreach net [signal_nets $inst] {
        if {[$net getSigType] in $types} {
            dict set touched [$net getName] $net
        }
    }
}

# Destroy the wires of nets
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets that a detailed router report marks, as database nets
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $report]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Fill with the platform's filler cells only
# The merged LEF also holds sky130_ef_sc_hd__fill_8 and sky130_ef_sc_hd__fakediode_2 as spacers, which
# have no GDS: the closure run's second round filled with 357,106 and 82,791 of them, and the GDS
# merge of the finishing stage stopped on them.
set block [ord::get_db_block]
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

if {$round > 0} {
    # Read the last round's extracted parasitics
    set last [expr {$round - 1}]
    foreach corner $corners {
        read_spef -corner $corner $directory/round_${last}_$corner.spef
    }
    set before [report_misses start]

    # Record cells and net connections as routed
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        set connections([$net getName]) [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }

    # Take out the fillers and let global routing follow the edits
    set ::global_route_congestion_report $directory/round_${round}_congestion.rpt
    source $::env(PROJECT_DIR)/flow/route_global_setup.tcl
    remove_fillers
    global_route -start_incremental

    # Repair the clock nets and upsize slow drivers, on the extracted parasitics
    # Long clock nets and slow leaves are repaired in the first round only. Their new nets have no
    # extracted parasitics until the round's end, so the round's hold repair misjudges the branches
    # they change: the closure
    # run's rounds 1 and 2, each with clock edits, ended with 119 and 126 hold endpoints (-0.36 and
    # -0.27 ns at tt). A later round then repairs hold with every clock net extracted.
    # Trims in front of the trees' first nodes follow in every round, as their nets are short and
    # stand beside their nodes: the first round balances on its estimates, whole stages short of each
    # gap, and the later ones on the extracted trees.
    # The balance comes after the upsizing: replace_cell after estimate_parasitics stops with EST-0104
    # (inconsistent parasitics state): the first start of closure run 4 stopped so in round 1.
    source $::env(PROJECT_DIR)/flow/eco_clocks.tcl
    if {$round == 1} {
        bpm_eco_clock::run
    }
    source $::env(PROJECT_DIR)/flow/eco_upsize.tcl
    bpm_upsize::run round_${round}_upsize_1 $directory
    bpm_upsize::run round_${round}_upsize_2 $directory
    bpm_upsize::macro_outputs round_${round}_upsize $directory

    # Estimate the new nets and read the extracted parasitics again for the rest, and balance
    set refresh {
        estimate_parasitics -placement
        foreach corner $corners {
            read_spef -corner $corner $directory/round_${last}_$corner.spef
        }
    }
    uplevel #0 $refresh
    bpm_eco_clock::balance $refresh

    # Repair hold first, on the extracted parasitics
    # Hold misses are a few tens of ps at tt and ff (49 endpoints on route 4), which placement estimates
    # do not show: the fifth ECO trial, which repaired on estimates only, found no hold miss at all. The
    # hold buffers stand beside their endpoints, so their short new nets do little harm on wire-load
    # models.
    repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose

    # Repair slew, capacitance and setup on placement estimates of every net, the test inputs' nets included
    # On the SPEF alone, each net that repair_design creates has no parasitics (EST-0027, wire-load
    # models): on the ECO trial of route 4 it put clkbuf_1 repeaters 1,070 um from their loads, and the
    # round came out with 774 pins over slew at ss and setup -1.774 ns (eco_1.rst, trial 4).
    # scan_en and test_mode are held by case analysis in both modes, so repair_design would skip their
    # nets: on placement 6 the scan_en tree left 285 scan enable pins over the slew limit after global
    # routing. They are freed for this repair only, as in prepare_repair.tcl.
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

    # Delay the hold endpoints that repair_timing leaves (RSZ-0064)
    # A delay cell goes in front of the register pin alone, and only where the setup slack at that pin
    # takes the cell's delay at the slow corner. The endpoints are listed by name before the first cell
    # goes in, since an insertion leaves the found paths dangling (SIGABRT in the closure run's round 1).
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set index 0
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 1219 "hold endpoint $name left: not a cell pin"
            continue
        }
        if {[get_property $pin slack_max] < 1.0} {
            utl::warn FLW 1211 "hold endpoint [get_full_name $pin] left: setup slack [get_property $pin slack_max] ns"
            continue
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [get_full_name $pin] -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
        incr index
    }
    utl::info FLW 1212 "round $round: $index delay cells at hold endpoints"

    # Legalize new and resized cells only
    # Every other cell is LOCKED for detailed placement and gets its own status back after it. Tie cells
    # stay free: the placer keeps the padding of movable cells only, and a new cell beside a locked
    # conb_1 failed the padding check (ECO trial on route 4), which guards npc.2.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    report_misses repaired

    # Find the nets whose pins were added, removed, resized or moved
    set touched [dict create]
    set changed {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists placed($name)]} {
            incr added
        } elseif {$placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            if {[lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
                incr resized
            }
        } else {
            continue
        }
        lappend changed $inst
        touch_nets $inst
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {![info exists connections($name)]
            || $connections($name) ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
            dict set touched $name $net
        }
    }
    # Nets that the last round left with router markers are routed again too
    foreach net [marker_nets $directory/round_${last}_drc.rpt] {
        utl::warn FLW 1220 "round $round: [$net getName] had router markers in round $last and is routed again"
        dict set touched [$net getName] $net
    }
    set removed [expr {[array size placed] + $added - [llength [$block getInsts]]}]
    utl::info FLW 1213 "round $round: $added cells added, $resized resized, $removed removed, [dict size $touched] nets touched"

    # Add the nets of the cells beside every changed cell
    # Detailed routing stops with DRT-1231 where a routed pin of an unchanged neighbour has lost its
    # access point to a new or moved cell, so those nets are routed again as well. Clock nets are
    # left as they are, so the trees keep their timing.
    set changed_nets [dict size $touched]
    set bucket_width 10000
    set halo 2000
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lappend buckets([$box yMin],[expr {[$box xMin] / $bucket_width}]) $inst
    }
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    foreach inst $changed {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
            for {set column [expr {$left / $bucket_width - 1}]} {$column <= $right / $bucket_width} {incr column} {
                if {![info exists buckets($y,$column)]} continue
                foreach neighbour $buckets($y,$column) {
                    set other [$neighbour getBBox]
                    if {[$other xMax] >= $left && [$other xMin] <= $right} {
                        touch_nets $neighbour {SIGNAL RESET SCAN TIEOFF}
                    }
                }
            }
        }
    }
    utl::info FLW 1215 "round $round: [dict size $touched] nets to route again with the neighbours"

    # Destroy the wires of the touched nets and route them again
    destroy_wires [dict values $touched]
    global_route -end_incremental
    set drc_report $directory/round_${round}_drc.rpt
    set attempt 1
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break

        # Route the nets of pins left without access again, up to five times
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt >= 5 || $pins eq ""} {
            error $message
        }
        foreach {line pin} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
            }
            if {$inst eq "NULL"} {
                error "no cell for pin $pin"
            }
            utl::warn FLW 1216 "round $round: routing the nets of [$inst getName] again (DRT-1231)"
            destroy_wires [signal_nets $inst]
        }
        incr attempt
    }

    # Route the nets with router markers again, up to twice, from new global routes
    # On closure run 4's first round the router left 15 shorts with the delay-line SRAM on one data
    # net whose two repeaters stood on its bottom and top edges, and the stage's rule dropped the round.
    for {set retry 1} {$retry <= 2} {incr retry} {
        set marked [marker_nets $drc_report]
        if {![llength $marked]} break
        utl::warn FLW 1221 "round $round: routing [llength $marked] nets with router markers again ([join [lmap net $marked {$net getName}] {, }])"
        if {[catch {
            global_route -start_incremental
            destroy_wires $marked
            global_route -end_incremental
            detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        } message]} {
            utl::warn FLW 1224 "round $round: routing the marked nets again stopped: $message"
            break
        }
    }

    # Repair the antennas of the rerouted nets, and those that the route stage left, in up to four rounds
    # (on the ECO trial of route 4 two rounds took 140 nets to 36 and then 20)
    # Rerouted long nets can break the rule again; a round of diodes then needs its own detailed route.
    # The repair routes the touched nets globally again: without -allow_congestion it marks the guides
    # congested at the SRAM pin rows, and detailed routing then stops (DRT-0352, ECO trial on route 4).
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 4} {
        repair_antennas -allow_congestion
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        incr antenna_rounds
    }
    utl::info FLW 1217 "round $round: $antenna_rounds antenna repair rounds"
    set markers [regexp -all -line {^\s*violation type:} [read_file $drc_report]]
    utl::info FLW 1214 "round $round: $markers router markers after $attempt detailed routing runs"

    # Fill and connect supplies
    # The placement check after the antenna repair is counted, not fatal: on the ECO trial of route 4 the
    # diodes' legalization left two cells inside a tie cell's padding, which guards npc.2, and the
    # sign-off's DRC judges that rule on the layout. The count goes into the round's summary.
    filler_placement $fillers
    global_connect
    utl::teeStringBegin
    set placement_failed [catch {check_placement -verbose}]
    set placement_report [utl::teeStringEnd]
    set padding_misses 0
    if {$placement_failed} {
        set failures [regexp -all -inline -line {^.*check failed.*$} $placement_report]
        if {![llength $failures] || [llength [lsearch -all -inline -not $failures *Padding*]]
            || ![regexp {Padding check failed \((\d+)\)} $placement_report -> padding_misses]} {
            error "round $round: the placement check failed other than on padding"
        }
    }
    utl::info FLW 1218 "round $round: $padding_misses cells inside a tie cell's padding after the antenna repair"
    set antennas [check_antennas -report_file $directory/round_${round}_antennas.rpt]

    # Write the database before extraction, which drops the router's patches
    write_db $directory/round_$round.odb
}

# Count the antenna nets and router markers of the routed database as it comes
# The markers are the flow's last detailed routing report, kept as round 0's, so that the first round
# routes their nets again: route 6's detailed routing ended with 18 shorts on three nets in the
# channel between the delay-line SRAM and the history SRAMs.
if {$round == 0} {
    set antennas [check_antennas -report_file $directory/round_0_antennas.rpt]
    file copy -force $::env(ECO_INPUT_DRC) $directory/round_0_drc.rpt
    set markers [regexp -all -line {^\s*violation type:} [read_file $directory/round_0_drc.rpt]]
    utl::info FLW 1214 "round 0: $markers router markers in [file tail $::env(ECO_INPUT_DRC)]"
}

# Extract at each corner with the kit's rules and via resistances
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $directory/round_${round}_$corner.spef
    read_spef -corner $corner $directory/round_${round}_$corner.spef
}

# Write the round's summary
set summary [report_misses extracted]
dict set summary antenna_nets $antennas
dict set summary router_markers $markers
if {$round > 0} {
    dict set summary cells_added $added
    dict set summary cells_resized $resized
    dict set summary cells_removed $removed
    dict set summary nets_changed $changed_nets
    dict set summary nets_routed_again [dict size $touched]
    dict set summary padding_misses $padding_misses
}
dict set summary seconds [expr {[clock seconds] - $start}]
set handle [open $directory/round_$round.summary w]
puts $handle $summary
close $handle
