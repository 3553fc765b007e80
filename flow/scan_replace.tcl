# Scan flop replacement
# Every flip-flop becomes its scan twin of the same drive (dfrtp_1 to sdfrtp_1, edfxtp_1 to
# sedfxtp_1) with SCE on scan_en. SCD stays open until the chains are stitched after placement,
# and scan_en gets its buffer tree then.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Buffer the high-fanout nets before placement
# The reset trees reach thousands of flops, and placement-time repair of a net that size stalls in
# its parasitic estimate, so gain-based buffering splits them first.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -pre_placement

# Collect the flops that have a scan twin
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> cell]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$cell]
    if {$scan_master eq "NULL"} {
        utl::error FLW 960 "[$inst getName] ($master_name) has no scan twin"
    }
    lappend flops $inst $scan_master
}

# Swap each flop for its twin, keeping name and connections
# odb cannot swap masters with different pins, so the instance is created anew.
set swapped 0
foreach {inst scan_master} $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 961 "Replaced $swapped flip-flops with scan flops."

# Read the constraints again
# Destroying an instance drops its pins from the exceptions that named them, which would widen those
# exceptions to every path, so the timer is cleared and the SDC read afresh on the new instances.
sta::clear_sta
read_sdc $::env(BPM_SDC)
