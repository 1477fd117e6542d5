# After global placement: stitch the scan chains, then buffer and keep the ports, then add the spares
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir port_buffers.tcl]
source [file join $hook_dir spares.tcl]
