# SRAM input driver check
package require json

# Find the project, the cell library and the design
set netlist_path [expr {[llength $argv] ? [file normalize [lindex $argv 0]] : ""}]
cd [file dirname [file dirname [file normalize [info script]]]]

set kit /opt/pdk/sky130A/libs.ref
if {[info exists ::env(PDK_ROOT)]} {
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
}
set cell_library $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set build build/check_sram_drivers
file mkdir $build

proc read_json {path} {
    set file [open $path]
    set value [json::json2dict [read $file]]
    close $file
    return $value
}

set design [read_json design.json]
set macro_types [dict get $design macros]

# Sort the library cells by function
# The cells are read with their functions, so a flip-flop shows its reset and set and a buffer its input.
yosys read_liberty -ignore_miss_func $cell_library
yosys write_json $build/cells.json
yosys design -reset

set cell_kind [dict create]
dict for {type module} [dict get [read_json $build/cells.json] modules] {
    set inner [lmap cell [dict values [dict get $module cells]] {dict get $cell type}]
    set input_bits [dict create]
    set output_bits [dict create]
    dict for {pin port} [dict get $module ports] {
        if {[dict get $port direction] eq "input"} {
            dict set input_bits [dict get $port bits] $pin
        } else {
            dict set output_bits $pin [dict get $port bits]
        }
    }
    set flops [lsearch -all -inline -glob $inner {$_*DFF*}]
    set latches [lsearch -all -inline -glob $inner {$_*LATCH*}]
    if {[llength $flops] > 0 || [llength $latches] > 0} {
        set plain [lsearch -all -inline -regexp $flops {^\$_DFFE?_[NP]+_$}]
        if {[llength $latches] == 0 && [llength $plain] == [llength $flops]} {
            dict set cell_kind $type [list flop]
        } else {
            dict set cell_kind $type [list sequential [join [lsort -unique [concat $flops $latches]] {, }]]
        }
    } elseif {[dict size $output_bits] == 1 && [llength $inner] <= 1} {
        set output [lindex [dict values $output_bits] 0]
        if {[llength $inner] == 0 && [dict exists $input_bits $output]} {
            dict set cell_kind $type [list buffer [dict get $input_bits $output]]
        } elseif {[lindex $inner 0] eq {$_NOT_}} {
            set inverter [lindex [dict values [dict get $module cells]] 0]
            set source [dict get $inverter connections A]
            if {[dict get $inverter connections Y] eq $output && [dict exists $input_bits $source]} {
                dict set cell_kind $type [list inverter [dict get $input_bits $source]]
            }
        }
    } elseif {[llength $inner] == 0 && [dict size $input_bits] == 0 && [dict size $output_bits] > 0} {
        dict set cell_kind $type [list constant $output_bits]
    }
}
set counts [dict create flop 0 sequential 0 buffer 0 inverter 0 constant 0]
foreach entry [dict values $cell_kind] {
    dict incr counts [lindex $entry 0]
}
puts "check_sram_drivers: [file tail $cell_library]: [dict get $counts flop] flip-flops without reset,\
      [dict get $counts sequential] other sequential cells, [dict get $counts buffer] buffers,\
      [dict get $counts inverter] inverters, [dict get $counts constant] tie cells"

# Read the macro views, then the RTL or a synthesized netlist
foreach macro $macro_types {
    yosys read_liberty -lib $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
yosys read_liberty -lib $cell_library

if {$netlist_path eq ""} {
    puts "check_sram_drivers: reading the RTL of design.json"
    yosys read_slang --no-implicit-memories {*}[dict get $design files]
    yosys hierarchy -top [dict get $design top]
    yosys proc
} else {
    puts "check_sram_drivers: reading the netlist $netlist_path"
    yosys read_verilog $netlist_path
    yosys hierarchy -top [dict get $design top]
    yosys setattr -mod -unset keep_hierarchy
}
yosys flatten
yosys opt_clean

yosys write_json $build/netlist.json
set top [dict get [read_json $build/netlist.json] modules [dict get $design top]]

# Map every net bit to its driver and to a readable name
set driver [dict create]
dict for {name cell} [dict get $top cells] {
    dict for {pin direction} [dict get $cell port_directions] {
        if {$direction ne "input"} {
            set index 0
            foreach bit [dict get $cell connections $pin] {
                dict set driver $bit [list cell $name $pin $index]
                incr index
            }
        }
    }
}

dict for {name port} [dict get $top ports] {
    if {[dict get $port direction] eq "input"} {
        set index 0
        foreach bit [dict get $port bits] {
            dict set driver $bit [list port $name $index]
            incr index
        }
    }
}

set bit_name [dict create]
dict for {name net} [dict get $top netnames] {
    if {[dict get $net hide_name]} {
        continue
    }
    foreach bit [dict get $net bits] {
        if {![dict exists $bit_name $bit]} {
            dict set bit_name $bit $name
        }
    }
}

# Follow one bit through buffers and inverters to its source
proc trace_bit {bit} {
    global driver bit_name top cell_kind
    set path {}
    while {1} {
        if {$bit in {0 1}} {
            return [list constant "1'b$bit" $path]
        }
        if {$bit in {x z}} {
            return [list bad "the undefined constant 1'b$bit" $path]
        }
        if {![dict exists $driver $bit]} {
            return [list bad "an undriven net" $path]
        }
        set source [dict get $driver $bit]
        if {[lindex $source 0] eq "port"} {
            return [list bad "the input port [lindex $source 1]" $path]
        }
        lassign $source kind name pin index
        set cell [dict get $top cells $name]
        set type [dict get $cell type]
        set net $name
        if {[string match {$driver$*} $name]} {
            set net [string range $name 8 end]
        } elseif {[dict exists $bit_name $bit]} {
            set net [dict get $bit_name $bit]
        }
        set where ""
        if {[dict exists $cell attributes src]} {
            set where " at [lindex [split [dict get $cell attributes src] |] 0]"
        }
        set label "$type $net$where"
        if {[dict exists $cell_kind $type]} {
            lassign [dict get $cell_kind $type] kind detail
            switch $kind {
                flop {
                    return [list flop $label $path]
                }
                sequential {
                    return [list bad "a flip-flop with asynchronous reset or set, or a latch ($detail), $label" $path]
                }
                constant {
                    return [list constant [dict get $detail $pin] $path]
                }
                default {
                    lappend path "$kind $net"
                    set bit [lindex [dict get $cell connections $detail] 0]
                    continue
                }
            }
        }
        switch -glob -- $type {
            {$dff} - {$dffe} - {$sdff} - {$sdffe} - {$sdffce} -
            {$_DFF_[NP]_} - {$_DFFE_[NP][NP]_} - {$_SDFF_*} - {$_SDFFE_*} - {$_SDFFCE_*} {
                return [list flop $label $path]
            }
            {$adff} - {$adffe} - {$aldff} - {$aldffe} - {$dffsr} - {$dffsre} -
            {$_DFF_[NP][NP][01]_} - {$_DFFE_[NP][NP][01][NP]_} - {$_ALDFF*} - {$_DFFSR*} {
                return [list bad "a flip-flop with asynchronous reset or set, $label" $path]
            }
            {$pos} - {$buf} - {$_BUF_} - {$not} - {$_NOT_} - {$logic_not} {
                set inputs [dict get $cell connections A]
                if {$type eq {$logic_not} && [llength $inputs] != 1} {
                    return [list bad "logic, $label" $path]
                }
                if {$type eq {$logic_not} && $index > 0} {
                    return [list constant "1'b0" $path]
                }
                set signed [expr {[dict exists $cell parameters A_SIGNED] &&
                                  [string first 1 [dict get $cell parameters A_SIGNED]] >= 0}]
                if {$index < [llength $inputs]} {
                    set bit [lindex $inputs $index]
                } elseif {$signed} {
                    set bit [lindex $inputs end]
                } else {
                    set bit 0
                }
                if {$type in {{$not} {$_NOT_} {$logic_not}}} {
                    lappend path "inverter $net"
                    if {$bit in {0 1}} {
                        set bit [expr {1 - $bit}]
                    }
                } else {
                    lappend path "buffer $net"
                }
            }
            default {
                return [list bad "logic, $label" $path]
            }
        }
    }
}

# Check every input pin of every macro
# Only the clock pins are left out, since they come from the clock trees.
set clock_pins {clk0 clk1}
set macros 0
set failed_pins 0
foreach name [lsort [dict keys [dict get $top cells]]] {
    set cell [dict get $top cells $name]
    if {[dict get $cell type] ni $macro_types} {
        continue
    }
    incr macros
    set pins {}
    dict for {pin direction} [dict get $cell port_directions] {
        if {$direction eq "input" && $pin ni $clock_pins} {
            lappend pins $pin
        }
    }
    puts "check_sram_drivers: $name ([dict get $cell type]), [llength $pins] input pins: [join $pins {, }]"

    set bits 0
    set from_flops 0
    set constants 0
    foreach pin $pins {
        set width [llength [dict get $cell connections $pin]]
        set faults [dict create]
        set index 0
        foreach bit [dict get $cell connections $pin] {
            incr bits
            lassign [trace_bit $bit] verdict source path
            switch $verdict {
                flop {
                    incr from_flops
                }
                constant {
                    incr constants
                }
                default {
                    set through [expr {[llength $path] ? " through [join $path {, }]" : ""}]
                    dict lappend faults "$source$through" $index
                }
            }
            incr index
        }
        if {[dict size $faults] > 0} {
            incr failed_pins
        }
        dict for {reason indices} $faults {
            set which [expr {$width == 1 ? "" : " bits [join $indices { }] of $width"}]
            puts "check_sram_drivers: FAIL $name.$pin$which driven by $reason"
        }
    }
    puts "check_sram_drivers: $name: $bits bits, $from_flops from flip-flops without reset, $constants constant"
}

# Report the verdict
if {$macros == 0} {
    puts "check_sram_drivers: FAIL no SRAM macro found"
    exit 1
}
if {$failed_pins > 0} {
    puts "check_sram_drivers: FAIL $failed_pins pins of $macros macros"
    exit 1
}
puts "check_sram_drivers: PASS $macros macros"
