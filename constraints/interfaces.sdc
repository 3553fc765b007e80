# Port environment
# The block's timing models are written with ideal input drive (::bpm_model_drive set to ideal):
# write_timing_model would count the driving cell of the clock port into every arc, and the chip
# adds its own drive at the top.
if {![info exists ::bpm_model_drive] || $::bpm_model_drive ne "ideal"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM inputs are characterised only up to 0.04 ns, a limit no net of this size meets at the slow
# corner; the flow's SRAM view drops it and every pin is held to 0.75 ns, half the cells' own limit.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays get 10 percent
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# ADC samples and turn marker, west edge
set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max 5.5 [get_ports {adc_data_* adc_turn}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data_* adc_turn}]

# Raw pass-through, in at the west edge and out at the east edge
set_input_delay {*}$outside -max 6.3 [get_ports raw_in*]
set_input_delay {*}$outside -min 0.0 [get_ports raw_in*]
set_output_delay {*}$outside -max 6.3 [get_ports raw_out*]
set_output_delay {*}$outside -min 0.0 [get_ports raw_out*]

# Link word, south edge
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 6.4 [get_ports link_ready]
set_input_delay {*}$outside -min 0.0 [get_ports link_ready]
set_output_delay {*}$outside -max 6.4 [get_ports {link_word* link_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_word* link_valid}]

# AXI4-Lite, north edge
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 12.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 12.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Scan ports
# Each chain's ports are timed on its own clock with a quarter of the period outside the block.
source constraints/scan_chains.tcl
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {0.25 * $period($clock)}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max [expr {0.25 * $period($clock)}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
