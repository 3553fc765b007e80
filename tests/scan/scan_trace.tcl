# Scan chain trace
# Usage: SCAN_DB=DATABASE.odb|NETLIST.v SCAN_OUT=DIRECTORY openroad -exit tests/scan/scan_trace.tcl

# Read the design
if {[file extension $::env(SCAN_DB)] eq ".v"} {
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    read_lef $platform/sky130_fd_sc_hd.tlef
    read_lef $platform/sky130_fd_sc_hd_merged.lef
    foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef] {
        read_lef $lef
    }
    read_verilog $::env(SCAN_DB)
    link_design bpm
} else {
    read_db $::env(SCAN_DB)
}
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Rename nets that share a name with an instance
# The scan_en tree gives each buffer and its output net the same name, which Verilog rejects in one
# scope. Only the written netlist changes, the database file is not saved.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
if {$renamed} {
    utl::warn FLW 1106 "renamed $renamed nets that share a name with an instance"
}

# Write the netlist without power pins
write_verilog $out/bpm.v
utl::info FLW 1100 "wrote $out/bpm.v"

# Classify a cell as buffer (0), inverter (1) or neither (-1)
proc repeater_polarity {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
        return 0
    }
    if {[regexp {^sky130_fd_sc_hd__(inv|clkinv)} $master]} {
        return 1
    }
    return -1
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Find the scan inputs and scan_out ports that a net reaches through repeaters
# Returns a list of {kind object polarity}, kind being scd or port. Other output ports are skipped,
# since a flop on a chain can also drive a functional port through its output buffer.
proc scan_loads {net polarity} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend loads [list port $bterm $polarity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list scd $inst $polarity]
            continue
        }
        set inverts [repeater_polarity $inst]
        if {$inverts < 0} {
            continue
        }
        set output [repeater_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [$output getNet] [expr {$polarity ^ $inverts}]]
        }
    }
    return $loads
}

# Find the clock port behind a clock pin, through repeaters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    set polarity 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $polarity]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [list none $polarity]
        }
        set inst [$driver getInst]
        set inverts [repeater_polarity $inst]
        if {$inverts >= 0} {
            set polarity [expr {$polarity ^ $inverts}]
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $polarity]
        }
    }
    return [list none $polarity]
}

# Spell an instance name without its escapes, as write_verilog does
# A database keeps "\[" in names, and one read from a netlist also keeps "\/".
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

# Follow each chain from scan_in to scan_out
source [file dirname [info script]]/../../constraints/scan_chains.tcl
set summary [open $out/chains.txt w]
set stitched 0
set broken 0
set soft_resets {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set order [open $out/chain_$chain.txt w]
    set net [$input getNet]
    set polarity 0
    set length 0
    set clocks {}
    set status open
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [scan_loads $net $polarity]
        if {[llength $loads] != 1} {
            set status "net [$net getName] reaches [llength $loads] scan inputs"
            break
        }
        lassign [lindex $loads 0] kind object polarity
        if {$kind eq "port"} {
            set status [expr {$object eq $output ? "ok" : "ends on [$object getName]"}]
            break
        }
        incr length
        lassign [clock_source [$object findITerm CLK]] clock clock_polarity
        dict incr clocks "$clock[expr {$clock_polarity ? " inverted" : ""}]"
        puts $order "$length [$object getName] [[$object getMaster] getName] $clock"
        if {[regexp {^u_regfile/control_q\[([01])\]} [plain_name $object] -> bit]} {
            lappend soft_resets $bit $chain $length "\\[plain_name $object] "
        }
        set net [[$object findITerm Q] getNet]
    }
    close $order
    if {$net eq "NULL"} {
        set status "open Q after position $length"
    }
    set clock [expr {[dict size $clocks] == 1 ? [lindex [dict keys $clocks] 0] : "mixed ([dict keys $clocks])"}]
    if {$status eq "ok" && $polarity} {
        set status inverted
    }
    if {$status eq "ok" && $clock ne [lindex $scan_chain_clocks $chain]} {
        set status "planned on [lindex $scan_chain_clocks $chain]"
    }
    if {$status ne "ok" || [dict size $clocks] != 1} {
        incr broken
    }
    incr stitched $length
    puts $summary "$chain $length $clock $status"
    utl::info FLW 1101 [format "chain %d: %5d flops on %-8s %s" $chain $length $clock $status]
}
utl::info FLW 1102 "$stitched of $scan_flops scan flops are on a chain"
if {$stitched != $scan_flops} {
    incr broken
}

# Locate the soft reset bits of CONTROL
set names {0 ADC_RESET 1 LINK_RESET}
foreach {bit chain position name} $soft_resets {
    puts $summary "[dict get $names $bit] $chain $position"
    utl::info FLW 1103 "CONTROL.[dict get $names $bit] is chain $chain position $position"
}
close $summary

# Collect one pin of every net on an asynchronous reset or set
# The testbench watches these so that any clear during shift is seen, also on a flop that holds 0.
set clear_pins [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && ![dict exists $clear_pins [[$iterm getNet] getName]]} {
            dict set clear_pins [[$iterm getNet] getName] "dut.\\[plain_name $inst] .$pin"
        }
    }
}
utl::info FLW 1104 "[dict size $clear_pins] nets drive asynchronous reset and set pins"

# Write the probes for the testbench
set probes [open $out/scan_probes.vh w]
foreach {bit chain position name} $soft_resets {
    puts $probes "assign soft_reset_bit\[$bit\] = dut.$name.Q;"
}
puts $probes "localparam int CLEAR_NETS = [dict size $clear_pins];"
puts $probes "wire \[CLEAR_NETS-1:0\] clear_pins;"
puts $probes "assign clear_pins = {"
puts $probes "    [join [dict values $clear_pins] ",\n    "]"
puts $probes "};"
close $probes

if {$broken || [llength $soft_resets] != 8} {
    utl::error FLW 1105 "scan chains do not trace cleanly"
}
