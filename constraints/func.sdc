# Functional mode

set period(core_clk) 13.333
set period(axi_clk) 26.666
set period(adc_clk) 13.888
set period(link_clk) 16.0
source constraints/clocks.sdc

# Hold scan shift and the test muxes off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/crossings.sdc
