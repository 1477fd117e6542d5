# Layout constraints: the at-speed set with test_mode and scan_en left free

# The flow reads a copy of this file from its results folder, so the path counts
# from the project root, where every tool is started.
source constraints/at_speed.sdc

# scan_en and the scan inputs are timed here as clk inputs with no outside delay,
# far tighter than their 5 ns budget in shift, so that placement builds the
# scan_en tree and repairs the scan paths with the rest.
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]

# Hold into the load/store, AXI and scan inputs is repaired against 15 ps less outside
# delay than the modes give. Estimates before detailed routing see their long fanout nets
# slower and their late port registers earlier than extraction does. One ls0_req_wdata
# path read 21.4 ps of hold at global route and 4.2 ps at sign-off.
set_input_delay {*}$core -min -15 [get_ports {ls0_* ls1_* axi_* scan_in*} -filter "direction == input"]
