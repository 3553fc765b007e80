# Spoiled floorplan for the floorplan check
# Writes a copy of the placed database with one fault of each kind that check_floorplan.tcl must
# find: a macro at the core edge, a port on the wrong edge, a data port turned away from its logic
# and a cut scan chain. Run from the project root with SPOILED_ODB naming the output; FLOORPLAN_ODB
# names another input than the flow's placed database.

set odb_file build/bpm/results/sky130hd/bpm/base/3_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb_file $::env(FLOORPLAN_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set core [$block getCoreArea]

# Push the sine table against the west core edge
set table [$block findInst u_sine_table/u_macro]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation [$core xMin] $y
puts "moved [$table getName] to the core edge"

# Turn the upper delay line so its tap read port faces the history rows
set delay [$block findInst u_fir_engine/u_delay_q/u_macro]
$delay setPlacementStatus PLACED
$delay setOrient R0
puts "turned [$delay getName] to R0"

# Move raw_out[0] to the north edge
set bterm [$block findBTerm {raw_out[0]}]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer met2]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 1000}] [expr {$x + 280}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "moved [$bterm getName] to the north edge"

# Cut scan chain 0 in the middle
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set cut [lindex $flops [expr {[llength $flops] / 2}]]
[$cut findITerm SCD] disconnect
puts "disconnected [$cut getName]/SCD"

write_db $::env(SPOILED_ODB)
