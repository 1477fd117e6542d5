run,source,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_placement_halo10,faa52f0 netlist 794f6a58,grt,-77.6,-1936.6,0.7,27785,,20310,first_placement.rst
first_placement,faa52f0 netlist 794f6a58,grt,-0.4,-0.4,1.5,10875,,20274,first_placement.rst
power_grid,faa52f0 netlist 794f6a58,grt,-0.4,-0.4,1.5,10875,,20274,power_grid.rst
hold_ports_fixed,faa52f0 netlist 794f6a58,grt,10.8,0.0,,11069,,19159,hold_repair.rst
chains_stitched,faa52f0 netlist 794f6a58,grt,32.2,0.0,,15704,,19752,hold_repair.rst
first_route_macro_spacing,c30cebfa (faa52f0 with uncached data in the channels),route,,,,,5,19639,first_route.rst
first_route_shift,c30cebfa (faa52f0 with uncached data in the channels),route,11.2,0.0,2.2,,0,19664,first_route.rst
first_route,c30cebfa (faa52f0 with uncached data in the channels),grt,-15.9,-36.2,4.6,22,,19637,first_route.rst
first_route,c30cebfa (faa52f0 with uncached data in the channels),route,13.5,0.0,3.9,,0,19637,first_route.rst
first_signoff,53e4ce9,grt,13.0,0.0,5.1,62,,19683,first_signoff.rst
first_signoff,53e4ce9,route,36.9,0.0,0.4,,0,19683,first_signoff.rst
second_signoff,53e4ce9 flow 8e31921,route,16.4,0.0,2.2,,0,19606,second_signoff.rst
setup_drift_first,53e4ce9 flow feb886f,route,36.9,0.0,0.4,,0,19683,setup_drift.rst
port_buffer_step,53e4ce9 flow ea3d61a (port step only),route,17.5,0.0,,6,0,19798,port_buffers.rst
abutted_run1,53e4ce9 abutted rows max transition 240 fanout 32,grt,,,,11491,,,starting_utilization.rst
frozen_transition_240,53e4ce9 max transition 240 fanout 32,grt,,,,3273,,,starting_utilization.rst
abutted_run2,53e4ce9 abutted rows fanout 32,route,-16.5,-27.5,,1316,0,20005,starting_utilization.rst
abutted_e3,53e4ce9 abutted rows no fanout limit,route,-13.1,-32.5,,18,0,20129,clock_trees.rst
abutted_run4,53e4ce9 abutted rows fanout 64 gates split,route,-13.9,-13.9,,266,0,,starting_utilization.rst
gates_split_e4,53e4ce9 flow 6ce0a10,route,14.6,0.0,,34,0,20017,clock_trees.rst
third_signoff,53e4ce9 flow 741edb1,route,21.2,0.0,6.4,34,0,20017,third_signoff.rst
release_1_0,53e4ce9 flow b760f28,route,21.2,0.0,6.4,34,0,20017,release_1_0.rst
release_1_1,7468808 flow 8f1e332 (ECO on release_1_0),eco,21.0,0.0,6.3,,0,20057,release_1_1.rst
release_1_2,d45c67b flow 66b0b0b (ECO on release_1_1),eco,21.2,0.0,6.3,,0,20060,release_1_2.rst
release_2_0,53e5722 flow 6c6d419,route,23.4,0.0,9.0,68,0,20220,release_2_0.rst
release_2_1,e5deefd flow e5deefd (metal-only ECO on release_2_0),eco,23.6,0.0,9.0,,0,20220,release_2_1.rst
patterns_2_1,6a5f6b1 flow 6a5f6b1 (release_2_1 rebuilt with test patterns),eco,23.6,0.0,9.0,,0,20220,test_patterns.rst
release_2_2,2bc001b flow 2bc001b,route,19.0,0.0,8.9,,0,20195,release_2_2.rst
