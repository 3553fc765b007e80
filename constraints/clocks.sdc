# Clocks
# The mode file sets period(CLOCK) before it sources this file.
# axi_clk is core_clk divided by two with rising edges aligned, so the two are timed together.
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name axi_clk -period $period(axi_clk) [get_ports axi_clk]
create_clock -name adc_clk -period $period(adc_clk) [get_ports adc_clk]
create_clock -name link_clk -period $period(link_clk) [get_ports link_clk]

# Uncertainty
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.8 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.4 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
