# Insertion delay and skew of each clock tree at one corner, and the SRAM clocks against them

set corner $::env(CORNER_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The project's constraints, since the flow's copy names the slow library for the port drivers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ODB_FILE)].$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Registers only: clock gates, lockup latches and macros are left out of the statistics
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

puts [format "clock_report: %-6s %-8s %8s %8s %8s %8s %6s" $corner clock min mean max skew sinks]
set means [dict create]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
      lappend times [arrival $pin]
    }
  }
  if {[llength $times] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means [get_name $clock] $mean
  puts [format "clock_report: %-6s %-8s %8.1f %8.1f %8.1f %8.1f %6d" $corner [get_name $clock] \
    $low $mean $high [expr {$high - $low}] [llength $times]]
}

foreach inst [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_name $pin] in {clk rclk} || [string match */clk [get_full_name $pin]] || [string match */rclk [get_full_name $pin]]} {
      puts [format "clock_report: %-6s %-28s %8.1f ps, %+6.1f ps from the clk mean" $corner \
        [get_full_name $inst] [arrival $pin] [expr {[arrival $pin] - [dict get $means clk]}]]
    }
  }
}
