# At-speed scan capture

# The tester holds test_mode high, which bypasses the reset synchronizers, and
# scan_en low for the capture pulses.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs only reach scan-in pins, which scan_en = 0 deselects, and the
# tester holds them low during capture.
set_case_analysis 0 [get_ports scan_in*]

source constraints/at_speed.sdc
