# Setup repair after placement
# The flow repairs only slew, capacitance and fanout at placement; sizing and buffering of the paths
# that miss setup follow here, before detailed placement legalizes the changes.

# Hold scan shift and the test muxes off again, as the functional constraints do
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Repair setup
repair_timing_helper -setup -skip_last_gasp
