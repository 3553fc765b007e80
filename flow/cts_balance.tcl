# Core-to-axi balance
# axi_clk is core_clk divided outside the block, with rising edges aligned at the ports, and paths
# between them are timed. Its tree of about 100 registers by the port is shallow, so cells go in front of
# its root buffer until its mean latency is within 0.2 ns of the core_clk mean: delay cells of about
# 1.1 ns at the slow corner while the gap is wider than that, then clock buffers.

set block [ord::get_db_block]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set_propagated_clock [all_clocks]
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

set axi_tree_input [lindex [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] 0]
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
