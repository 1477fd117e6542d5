# At-speed memory BIST

# test_mode, scan_en and the scan inputs are low while the march runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The collar select is held at BIST, so only the march controller reaches the
# macro pins. The register has only an inverted output, hence the 0.
set_case_analysis 0 [get_pins u_mbist.running_q*/QN]

source constraints/at_speed.sdc
