# Power grid
# Widths and pitches come from the drop budget of 3% per rail with 5 mW in each SRAM, worked out in
# runs/floorplan.rst.

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met4 carries signals too, so its straps are twice the platform's pitch; the met1 rails between
# them still drop only microvolts.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# Each SRAM brings vccd1 and vssd1 up to met4 at its left and right edges; the met5 straps of the core
# grid cross it and land there.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_boundary -halo {2.0 2.0 2.0 2.0} \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram_grid -layers {met4 met5}
