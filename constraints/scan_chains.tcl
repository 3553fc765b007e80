# Scan chain clocks
# Chain i runs from scan_in[i] to scan_out[i] on this clock. The split follows the flop count of each
# domain (runs/scan.rst): about 6,800 core, 4,100 adc, 110 axi and 90 link flops.
set scan_chain_clocks {core_clk core_clk core_clk core_clk adc_clk adc_clk axi_clk link_clk}
