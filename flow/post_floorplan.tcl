# After the floorplan: pins of the replaced release, then the scan flops
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir release_pins.tcl]
source [file join $hook_dir scan_swap.tcl]
