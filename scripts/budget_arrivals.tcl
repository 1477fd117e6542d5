# Clock arrival at the register that a mode's port budgets count from, at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The mode's own constraints pick the reference register with at_mean_arrival.
# A check takes its early or its late arrival by side, so both are written.
set out [open $::env(VIEW_ARRIVALS) w]
puts $out "# Written by scripts/budget_arrivals.tcl from [file tail $::env(VIEW_SDC)] at the $::env(VIEW_CORNER) corner (ps)"
puts $out [join {clock reference early late mean} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "budget_arrivals: $name has no reference register in this mode"
  }
  set pin [lindex $words $at+1]
  puts $out [join [list $name [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [mean_clock_arrival $name]] "\t"]
}
close $out
