# Clocks, budgets and crossings shared by the func, bist and capture modes (ps, fF)

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# tck
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fanout, which the kit's libraries leave unbounded
set_max_fanout 64 [current_design]

source /opt/signoff/sdc.tcl

# Load/store ports (west)
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {ls0_* ls1_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {ls0_* ls1_*} -filter "direction == input"]
set_output_delay {*}$core -max 470 [get_ports {ls0_* ls1_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {ls0_* ls1_*} -filter "direction == output"]

# AXI manager (east)
set_input_delay {*}$core -max 590 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$core -max 590 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports axi_* -filter "direction == output"]

# Descriptor port (north)
set_input_delay {*}$core -max 530 [get_ports dsc_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports dsc_* -filter "direction == input"]
set_output_delay {*}$core -max 530 [get_ports dsc_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports dsc_* -filter "direction == output"]

# Register port (north, cfg_clk)
set host [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$host -max 2500 $cfg_inputs
set_input_delay {*}$host -min 0 $cfg_inputs
set_output_delay {*}$host -max 2500 $cfg_outputs
set_output_delay {*}$host -min 0 $cfg_outputs

# TAP (south, tck)
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 5000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Reset ports are asserted asynchronously and released through synchronizers, and
# rst_n and cfg_rst_n also force the ready, valid and ack outputs low at once.
# Each is bounded by one period of the domain it resets.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 40000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Scan outputs (south). The tester samples them only in shift, where shift.sdc
# gives them their budget. Here the path from the last flop of each chain is only
# bounded by one clk period.
set_max_delay -ignore_clock_latency 1176 -to [get_ports scan_out*]

# Register bridge: the request level and the held address and write data cross
# from cfg_clk to clk, the acknowledge level and the held read data back.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# MBIST: MBIST_CTRL.start crosses from tck to clk, done and the fail flags back.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 40000 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
