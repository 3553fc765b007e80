# Flat port timing of the hand-off views

# One corner of the views that scripts/check_views.py reads, each figure on a "port_timing" line
set views $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set start [clock seconds]

# Read the cells, the SRAMs and the netlist
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $env(SRAM_VIEW_DIR)/$sram.lef
}
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
    read_liberty $env(SRAM_VIEW_DIR)/${sram}_TT_1p8V_25C.lib
}
read_verilog $views/bpm.v
link_design bpm

# Read the corner's parasitics with the divider that the file declares
set spef $views/spef/bpm_$corner.spef
set handle [open $spef]
set divider /
while {[gets $handle line] >= 0 && ![string match "\*D_NET*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
puts "port_timing: read $corner ([expr {[clock seconds] - $start}] s)"

# Read the func constraints without the port delays
# write_timing_model sets port delays, port loads and derates aside and launches each input on the
# default arrival clock at time 0, so the flat figures are taken the same way. The loads stay, and the
# checker reads the model's output tables at the SDC's load.
rename set_input_delay ::port_timing_set_input_delay
rename set_output_delay ::port_timing_set_output_delay
rename set_driving_cell ::port_timing_set_driving_cell
set skipped 0
proc set_input_delay {args} { incr ::skipped }
proc set_output_delay {args} { incr ::skipped }
# The models are written with ideal input drive, so the flat run sets the driving cells aside too
proc set_driving_cell {args} { incr ::skipped }
read_sdc $views/sdc/bpm_func.sdc
rename set_input_delay {}
rename set_output_delay {}
rename set_driving_cell {}
rename ::port_timing_set_input_delay set_input_delay
rename ::port_timing_set_output_delay set_output_delay
rename ::port_timing_set_driving_cell set_driving_cell
puts "port_timing: $skipped port delays and driving cells set aside"
unset_timing_derate
set_propagated_clock [all_clocks]
sta::set_use_default_arrival_clock 1
set inputs [all_inputs -no_clocks]
set_input_delay 0 $inputs

# Clock insertion delays
sta::redirect_string_begin
report_clock_latency -digits 6
set report [sta::redirect_string_end]
set clock ""
foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $line -> least most]} {
        puts "port_timing insertion $clock $from $to $least $most"
    }
}

# Inputs: worst setup and hold requirement for each capture clock edge
# A setup requirement is the data delay less the capture clock's insertion delay plus the setup time,
# a hold requirement the insertion delay less the data delay plus the hold time.
foreach port $inputs {
    set name [get_full_name $port]
    set worst [dict create]
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || [$end target_clk_edge] eq "NULL"} continue
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            set data [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set value [expr {$data - $latency + [$end margin]}]
                set key [list setup [get_name [$end target_clk]] $edge $rf]
            } else {
                set value [expr {$latency - $data + [$end margin]}]
                set key [list hold [get_name [$end target_clk]] $edge $rf]
            }
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
    }
    dict for {key value} $worst {
        lassign $key kind clock edge rf
        puts [format "port_timing %s %s %s %s %s %.6f" $kind $name $clock $edge $rf [expr {$value * 1e9}]]
    }
}
puts "port_timing: inputs done ([expr {[clock seconds] - $start}] s)"

# Outputs: latest arrival from each launching clock edge, at the SDC's load
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set latest [dict create]
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} continue
            set edge [expr {$mark eq "^" ? "rising" : "falling"}]
            set value [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            set key [list $clock $edge $rf]
            if {![dict exists $latest $key] || $value > [dict get $latest $key]} {
                dict set latest $key $value
            }
        }
        $paths finish
    }
    dict for {key value} $latest {
        lassign $key clock edge rf
        puts [format "port_timing output %s %s %s %s %.6f" $name $clock $edge $rf [expr {$value * 1e9}]]
    }
}
puts "port_timing: done ([expr {[clock seconds] - $start}] s)"
