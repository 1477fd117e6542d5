# SRAM clock leads against the plan, and slack into and out of each macro, at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Without a SPEF the wires are estimated from placement, with clock wires priced as M5 as
# the tree step prices them, or from the global routes where ESTIMATE is global_routing.
# Parasitics come before the constraints, because the port budgets take their reference
# register from the clock arrivals, as in sign-off.
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set corner $::env(CORNER_NAME)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set local_radius 20.0

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Cells between the clk port and a sink, counting buffers and clock gates
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $depth
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Routed length of a net on each layer
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $last] == 2} {
        lassign $point x y
        lassign $last last_x last_y
        set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last [lrange $point 0 1]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text {}
  foreach {layer length} [lsort -stride 2 -index 0 $lengths] {
    lappend text [format %s:%.1f $layer [expr {$length / double($dbu)}]]
  }
  join $text " "
}

# Hold buffers strung in front of a macro input, and behind its outputs up to the first
# cell that is not one
proc hold_cells_before {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net [[first_input [$driver getInst]] getNet]
  }
  return $count
}

proc hold_cells_after {iterm} {
  set found [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set inst_name [$inst getName]
      if {![$load isInputSignal] || ![string match hold* $inst_name] || [dict exists $found $inst_name]} {
        continue
      }
      dict set found $inst_name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict size $found
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Register sinks of clk, as the clock report counts them
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend registers [list [arrival $pin] [tree_depth $iterm] {*}[location $iterm]]
  }
}
set times [lmap register $registers {lindex $register 0}]
set depths [lmap register $registers {lindex $register 1}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "sram_clock: %s clk registers %d, arrival %.1f / %.1f / %.1f ps (min/mean/max), depth %d to %d" \
  $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]

# Planned lead over the nearby registers at this corner, from the flow's settings
set config [open [file join [file dirname [file normalize [info script]]] .. flow config.mk]]
set settings [read $config]
close $config
if {![regexp -line {^export SRAM_CLOCK_PULL *= *(.+)$} $settings -> pulls]
    || ![regexp -line {^export SRAM_CLOCK_TOLERANCE *= *([0-9.]+) *$} $settings -> tolerance]} {
  error "sram_clock: no SRAM_CLOCK_PULL or SRAM_CLOCK_TOLERANCE in flow/config.mk"
}
if {[string match -nocase SS* $corner]} {
  set planned [dict get $pulls slow]
} elseif {[string match -nocase FF* $corner]} {
  set planned [dict get $pulls fast]
} else {
  error "sram_clock: corner $corner is neither SS nor FF"
}

set table [open $report_dir/sram_clock.$corner.tsv w]
puts $table [join {corner macro pin arrival_ps early_arrival_ps from_mean_ps local_mean_ps ahead_of_local_ps
  planned_ps deviation_ps result local_registers depth buffer tap_net tap_depth tap_arrival_ps buffer_out_ps
  pin_slew_ps wire_um distance_um setup_in_ps setup_in_from hold_in_ps hold_in_from setup_out_ps setup_out_to
  hold_out_ps hold_out_to hold_cells_in hold_cells_out layers} \t]

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set pins 0
set within 0
set failed {}
foreach inst $macros {
  set name [$inst getName]
  set clock_iterms {}
  set data_in {}
  set data_out {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend clock_iterms $iterm
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend data_in $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend data_out $iterm
    }
  }
  if {[llength $clock_iterms] == 0} {
    lappend failed "$name has no clock pin"
    continue
  }

  # Slack into and out of the macro
  set in_pins [lmap iterm $data_in {get_pins $name/[[$iterm getMTerm] getName]}]
  set clock_pins [lmap iterm $clock_iterms {get_pins $name/[[$iterm getMTerm] getName]}]
  lassign [worst max -to $in_pins] setup_in setup_in_from
  lassign [worst min -to $in_pins] hold_in hold_in_from
  lassign [worst max -from $clock_pins] setup_out setup_out_from setup_out_to
  lassign [worst min -from $clock_pins] hold_out hold_out_from hold_out_to

  set hold_before 0
  foreach iterm $data_in {
    incr hold_before [hold_cells_before $iterm]
  }
  set hold_after 0
  foreach iterm $data_out {
    incr hold_after [hold_cells_after $iterm]
  }

  foreach clock_iterm $clock_iterms {
    incr pins
    set pin_name [[$clock_iterm getMTerm] getName]
    set clock_net [$clock_iterm getNet]
    if {$clock_net eq "NULL" || [driver_of $clock_net] eq "NULL"} {
      lappend failed "$name/$pin_name is not driven"
      continue
    }
    set clock_pin [get_pins $name/$pin_name]
    set pin_arrival [arrival $clock_pin]
    if {![string is double -strict $pin_arrival]} {
      lappend failed "$name/$pin_name has no clock arrival"
      continue
    }

    # Clock branch, from the pin up to the tree net that feeds the SRAM's own buffers
    set buffer [[driver_of $clock_net] getInst]
    set buffer_output [driver_of $clock_net]
    set tap_input [clock_input $buffer]
    while {$tap_input ne "NULL" && [set feeder [driver_of [$tap_input getNet]]] ne "NULL"
           && [string match clk*_sram_* [[$feeder getInst] getName]]} {
      set tap_input [clock_input [$feeder getInst]]
    }
    if {$tap_input eq "NULL"} {
      lappend failed "$name/$pin_name has no clock branch"
      continue
    }
    set tap_net [$tap_input getNet]
    set tap_arrival [arrival [get_pins [[$tap_input getInst] getName]/[[$tap_input getMTerm] getName]]]
    set buffer_out [arrival [get_pins [$buffer getName]/[[$buffer_output getMTerm] getName]]]
    set pin_slew [get_property $clock_pin slew_max_rise]
    set wire [$clock_net getWire]
    set wire_um [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    lassign [location $buffer_output] buffer_x buffer_y
    lassign [location $clock_iterm] pin_x pin_y
    set distance [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]

    # Registers round the clock pin
    set near {}
    foreach register $registers {
      lassign $register time depth x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) <= $local_radius} {
        lappend near $time
      }
    }
    if {[llength $near] == 0} {
      lappend failed "$name/$pin_name has no registers within $local_radius um"
      continue
    }
    set local_mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    set ahead [expr {$local_mean - $pin_arrival}]
    set deviation [expr {$ahead - $planned}]
    set result [expr {abs($deviation) <= $tolerance ? "pass" : "FAIL"}]
    if {$result eq "pass"} {
      incr within
    } else {
      lappend failed [format "%s/%s is %.1f ps ahead, planned %.1f" $name $pin_name $ahead $planned]
    }

    puts $table [join [list $corner $name $pin_name [format %.1f $pin_arrival] \
      [format %.1f [get_property $clock_pin arrival_min_rise]] [format %+.1f [expr {$pin_arrival - $mean}]] \
      [format %.1f $local_mean] [format %.1f $ahead] [format %.1f $planned] [format %+.1f $deviation] $result \
      [llength $near] [tree_depth $clock_iterm] [[$buffer getMaster] getName] [$tap_net getName] \
      [tree_depth $tap_input] [format %.1f $tap_arrival] [format %.1f $buffer_out] [format %.1f $pin_slew] \
      [format %.1f $wire_um] [format %.1f $distance] [format %.1f $setup_in] $setup_in_from \
      [format %.1f $hold_in] $hold_in_from [format %.1f $setup_out] $setup_out_to [format %.1f $hold_out] \
      $hold_out_to $hold_before $hold_after [layer_lengths $clock_net]] \t]
    set summary "sram_clock: %s %-28s %6.1f ps (%+6.1f), ahead %6.1f (planned %.0f, %s), depth %d,"
    append summary " wire %5.1f um, setup in %6.1f, hold in %6.1f, hold out %6.1f ps"
    puts [format $summary $corner $name/$pin_name $pin_arrival [expr {$pin_arrival - $mean}] $ahead $planned \
      $result [tree_depth $clock_iterm] $wire_um $setup_in $hold_in $hold_out]
  }
}
close $table

# Whole reports of the worst macro paths
set all_in {}
set all_clocks {}
foreach inst $macros {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend all_clocks $pin
    } else {
      lappend all_in $pin
    }
  }
}
set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks -path_delay max -to $all_in {*}$fields > $report_dir/setup_in.$corner.rpt
report_checks -path_delay min -to $all_in {*}$fields > $report_dir/hold_in.$corner.rpt
report_checks -path_delay max -from $all_clocks {*}$fields > $report_dir/setup_out.$corner.rpt
report_checks -path_delay min -from $all_clocks {*}$fields > $report_dir/hold_out.$corner.rpt
report_worst_slack -max
report_worst_slack -min

# Verdict: every SRAM clock pin within the tolerance of its planned lead
if {$pins == 0} {
  lappend failed "no SRAM clock pin found"
}
foreach fault $failed {
  puts "sram_clock: $corner $fault"
}
set verdict [expr {[llength $failed] == 0 ? "pass" : "FAIL"}]
puts [format "sram_clock: %s %s, %d of %d clock pins within %.0f ps of the planned %.0f ps" $corner $verdict \
  $within $pins $tolerance $planned]
if {$verdict ne "pass"} {
  exit 1
}
