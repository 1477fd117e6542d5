# Functional mode

# test_mode, scan_en and the scan inputs are tied low in the application.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source constraints/at_speed.sdc
