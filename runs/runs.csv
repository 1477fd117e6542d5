run,source,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_placement_halo10,faa52f0 netlist 794f6a58,grt,-77.6,-1936.6,0.7,27785,,20310,first_placement.rst
first_placement,faa52f0 netlist 794f6a58,grt,-0.4,-0.4,1.5,10875,,20274,first_placement.rst
power_grid,faa52f0 netlist 794f6a58,grt,-0.4,-0.4,1.5,10875,,20274,power_grid.rst
