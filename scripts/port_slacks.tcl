# Worst setup and hold slack through every port of the block, under one mode's constraints at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clock_ports [get_name $clock]
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths $side $port -path_delay $delay] { get_property $path slack }]
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts "port_slack: $name $check $slack"
  }
}
