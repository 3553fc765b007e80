# Placement picture
# Draws the placed database with each group of units in its own colour and writes a PNG.
# Run headless from the project root:
#   QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/placement_image.tcl
# PLACEMENT_ODB and PLACEMENT_PNG override the database and the picture; with LAYOUT_ROUTED set, the
# signal and clock wires are drawn too (make layout-image).

set odb_file build/bpm/results/sky130hd/bpm/base/3_place.odb
set png_file runs/place.png
if {[info exists ::env(PLACEMENT_ODB)]} {
    set odb_file $::env(PLACEMENT_ODB)
}
if {[info exists ::env(PLACEMENT_PNG)]} {
    set png_file $::env(PLACEMENT_PNG)
}

puts "Reading $odb_file"
read_db $odb_file

# Show macros, cells and pins, no supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(LAYOUT_ROUTED)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}

# Colour the units, one highlight group each
set groups {
    0 {u_adc_capture/* u_nco/* g_channel*}
    1 {u_adc_fifo/* u_turn_sequencer/*}
    2 {u_fir_engine/*}
    3 {u_cordic/* u_position/* u_cal_loop/*}
    4 {u_history_writer/*}
    5 {u_regfile/* u_axi_slave/*}
    6 {u_link_tx/*}
    7 {u_raw_passthrough/*}
}
foreach {group patterns} $groups {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
    puts "highlighted group $group: $patterns"
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set width [expr {[info exists ::env(LAYOUT_ROUTED)] ? 560 : 800}]
save_image -area $area -width $width $png_file
puts "Wrote $png_file"
