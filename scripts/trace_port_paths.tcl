# Worst late path through each listed output port at one corner, with the nets on it

foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
read_def $::env(TRACE_DEF)

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TRACE_SPEF)

set ports {}
set source [open $::env(TRACE_PORTS)]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend ports $line
  }
}
close $source
if {[llength $ports] == 0} {
  error "trace_port_paths: no ports in $::env(TRACE_PORTS)"
}

# One path per port and output edge, as the model has one table per edge
set out [open $::env(TRACE_OUT) w]
puts $out "# Written by scripts/trace_port_paths.tcl from $::env(TRACE_DEF) and $::env(TRACE_SPEF)"
set nets [dict create]
foreach port $ports {
  set pin [get_ports -quiet $port]
  if {[llength $pin] != 1} {
    error "trace_port_paths: no port $port"
  }
  foreach edge {rise fall} {
    with_output_to_variable report [list report_checks -${edge}_through $pin -path_delay max \
      -format json -fields {slew cap input_pins fanout nets}]
    if {![string match "*\"source_path\"*" $report]} {
      error "trace_port_paths: no $edge path through $port"
    }
    puts $out "#path $port $edge"
    puts $out $report
    foreach {all name} [regexp -all -inline {"net": "([^"]+)"} $report] {
      dict set nets $name 1
    }
  }
}

# Pin and wire capacitance and the loads of each net on the paths
foreach name [dict keys $nets] {
  puts $out "#net $name"
  with_output_to_variable report [list report_net -digits 4 [get_nets $name]]
  puts $out $report
}
puts $out "#end"
close $out
