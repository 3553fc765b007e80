# Clock root buffers and core-to-axi balance
# Every clock port sits on the north edge, about 1.7 mm from the root of its tree in the middle of the
# die. The port's driver (buf_4 in the SDC) took 2 ns at the slow corner to charge that wire, so a
# clkbuf_16 beside each port now drives it. The tree builder skips a clock that already has a buffer,
# so this is done after the tree.

set block [ord::get_db_block]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set_propagated_clock [all_clocks]
set axi_tree_input [lindex [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] 0]

# Buffer each clock port
foreach clock {core_clk axi_clk adc_clk link_clk} {
    set pin_box [[$block findBTerm $clock] getBBox]
    set x [ord::dbu_to_microns [$pin_box xMin]]
    insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list $x [expr {$core_top - 10.0}]] -buffer_name ${clock}_root -net_name ${clock}_root
}
detailed_placement
estimate_parasitics -placement

# Mean latency of a clock's register and SRAM clock pins, at the slowest corner loaded
proc mean_sink_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_name [get_property $pin clocks]] ne $clock} continue
        set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Delay axi_clk to the mean of core_clk
# axi_clk is core_clk divided outside the block, with rising edges aligned at the ports, and paths
# between them are timed. Its tree of about 100 registers is shallow, so cells go in front of it until
# the two means are within 0.2 ns: delay cells of about 1.1 ns at the slow corner while the gap is
# wider than that, then clock buffers.
set axi_location [list [ord::dbu_to_microns [[[$block findBTerm axi_clk] getBBox] xMin]] [expr {$core_top - 20.0}]]
set gap [expr {[mean_sink_latency core_clk] - [mean_sink_latency axi_clk]}]
set delay_cells 0
while {$gap > 0.2 && $delay_cells < 16} {
    set cell [expr {$gap > 1.2 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -net [get_nets -of_objects $axi_tree_input] -buffer_cell $cell -location $axi_location \
        -buffer_name axi_clk_delay -net_name axi_clk_delayed
    incr delay_cells
    estimate_parasitics -placement
    set gap [expr {[mean_sink_latency core_clk] - [mean_sink_latency axi_clk]}]
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 1100 [format "axi_clk delayed by %d cells, %.3f ns behind the core_clk mean" $delay_cells $gap]
