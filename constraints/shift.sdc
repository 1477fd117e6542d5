# Scan shift: every clock at 100 MHz in one phase (ps, fF)

# test_mode is high throughout a scan test.
set_case_analysis 1 [get_ports test_mode]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Scan ports and scan_en, against clk
set core [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -max 5000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports keep the scan budget in shift, each against its own clock.
set core_inputs [get_ports {ls0_* ls1_* axi_* dsc_*} -filter "direction == input"]
set core_outputs [get_ports {ls0_* ls1_* axi_* dsc_*} -filter "direction == output"]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set host [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$host -max 5000 $cfg_inputs
set_input_delay {*}$host -min 0 $cfg_inputs
set_output_delay {*}$host -max 5000 $cfg_outputs
set_output_delay {*}$host -min 0 $cfg_outputs

# The TAP keeps its budget of 12.5% of the TCK period, here 1.25 ns. The scan
# budget would leave tdo, launched on the falling edge, no time at all.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 1250 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 1250 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# With test_mode high the reset ports reach the registers through the bypassed
# synchronizers and force the handshake outputs. They are bounded by one shift
# period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n cfg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n trst_n}]

# Crossings
# The functional crossings are bounded by one destination period with no hold
# check, as in the at-speed modes, but only into D pins. scan_en deselects every
# D pin for the whole shift, so nothing is captured there. The paths into SI pins,
# through the lockup latches where a chain changes clock, keep setup and hold.
set clk_data [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set cfg_data [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == D"]
set tap_data [get_pins -of_objects [all_registers -clock tck -edge_triggered] -filter "lib_pin_name == D"]

# Register bridge: request level, address and write data to clk, acknowledge
# level and read data back to cfg_clk
set_max_delay -ignore_clock_latency 10000 -from [get_clocks cfg_clk] -to $clk_data
set_false_path -hold -from [get_clocks cfg_clk] -to $clk_data
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $cfg_data
set_false_path -hold -from [get_clocks clk] -to $cfg_data

# MBIST: start from tck to clk, done and the fail flags back to tck
set_max_delay -ignore_clock_latency 10000 -from [get_clocks tck] -to $clk_data
set_false_path -hold -from [get_clocks tck] -to $clk_data
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $tap_data
set_false_path -hold -from [get_clocks clk] -to $tap_data
