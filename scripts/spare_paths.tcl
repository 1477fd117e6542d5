# Worst setup and hold paths through the spare cells that an ECO wired in, for one mode at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE_NAME)
set corner $::env(CORNER_NAME)

# Spares in use: a gate with a pin other than CLK off its group's tie-low net. Tie cells give
# constants, which no path runs through.
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} $name -> kind] || $kind in {tielo tiehi}} {
    continue
  }
  set output ""
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set output $pin
    }
    if {$net ne "NULL" && $pin ne "CLK" && ![regexp {^spare_g\d+_low$} [$net getName]]} {
      set used 1
    }
  }
  if {$used} {
    if {$output eq ""} {
      puts "spare_paths: $name has no output pin"
      exit 1
    }
    lappend outputs "$name/$output"
  }
}
if {[llength $outputs] == 0} {
  puts "spare_paths: no spare cell is in use"
  exit 1
}
puts "spare_paths: [llength $outputs] spare cells in use: [join $outputs { }]"

set failed 0
foreach check {max min} {
  set ends [find_timing_paths -through [get_pins $outputs] -path_delay $check -group_path_count 1 -sort_by_slack]
  set what [expr {$check eq "max" ? "setup" : "hold"}]
  if {[llength $ends] == 0} {
    puts "spare_paths: $mode $corner $what no constrained path through the spares"
    set failed 1
    continue
  }
  set end [lindex $ends 0]
  set through ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[lsearch -exact $outputs $name] >= 0} {
      set through $name
      break
    }
  }
  set slack [get_property $end slack]
  puts [format "spare_paths: %s %s %s %+.1f ps from %s to %s through %s" $mode $corner $what $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $through]
  set limit [expr {$check eq "min" ? $::env(HOLD_MIN_PS) : $::env(SETUP_MIN_PS)}]
  if {$slack < $limit} {
    puts "spare_paths: $mode $corner $what below $limit ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
