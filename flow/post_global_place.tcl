# After global placement: stitch the scan chains, then keep the port buffers
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir keep_port_buffers.tcl]
