# SRAM clocks on the register tree, scan chains by leaf, then repair against port budgets
# that follow the tree

set block [ord::get_db_block]
set pull $::env(SRAM_CLOCK_PULL)

# Nets of the clk tree, from the port down through buffers but not through clock gates,
# which the SRAMs must not sit behind
set root [[$block findBTerm clk] getNet]
set parent_net [dict create $root NULL]
set leaves {}
set queue [list $root]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        dict set parent_net [$output getNet] $net
        lappend queue [$output getNet]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers && $net ne $root} {
    lappend leaves $net
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each SRAM gets a clock buffer of its own, fed from the tree level whose arrival at the fast
# corner comes nearest to the registers of the closest leaf less the pull. The pull covers the
# SRAMs' 50 ps input hold and is taken from cycles 1 and 4.
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  set nearest NULL
  set best_distance 0
  foreach net $leaves {
    lassign [[driver_of $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $net
      set best_distance $distance
    }
  }

  set register_times {}
  foreach pin [get_pins -of_objects [get_nets [$nearest getName]]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "input" && ![string match BUF* $cell] && ![string match ICG* $cell]} {
      lappend register_times [get_property $pin arrival_min_rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $pull}]

  set leaf_driver [[driver_of $nearest] getInst]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_[$inst getName]"]
  set sram_net [odb::dbNet_create $block "clknet_sram_[$inst getName]"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }

  # The buffer stands beside the driver of the tree net that feeds it, so that net only gets a
  # short stub and the long wire to the SRAM hangs on the buffer alone. Nets that clock
  # registers themselves are passed over. Walking up from the leaf, the arrival at the SRAM
  # falls, and the level that comes nearest the target is kept.
  set input [$buffer findITerm A]
  set clock_pin [$inst getName]/[[[lindex $pins 0] getMTerm] getName]
  set chosen NULL
  set chosen_gap 0
  set level [dict get $parent_net $nearest]
  while {$level ne "NULL"} {
    set driver [driver_of $level]
    if {$driver eq "NULL"} {
      break
    }
    if {$level in $leaves} {
      set level [dict get $parent_net $level]
      continue
    }
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input connect $level
    estimate_parasitics -placement
    set arrival [get_property [get_pins $clock_pin] arrival_min_rise]
    set gap [expr {abs($arrival - $target)}]
    if {$chosen eq "NULL" || $gap < $chosen_gap} {
      set chosen $level
      set chosen_gap $gap
      set chosen_arrival $arrival
    }
    $input disconnect
    if {$arrival <= $target} {
      break
    }
    set level [dict get $parent_net $level]
  }
  if {$chosen eq "NULL"} {
    error "post_cts: no tree net found for [$inst getName]"
  }
  lassign [[driver_of $chosen] getAvgXY] found x y
  $buffer setLocation $x $y
  $input connect $chosen
  lappend sram_buffers [$buffer getName]
  puts [format "post_cts: %s clocked from %s, fast early arrival %.1f ps, target %.1f ps" \
    [$inst getName] [$chosen getName] $chosen_arrival $target]
}

detailed_placement
set_dont_touch [get_cells $sram_buffers]

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Port budgets count from the mean register arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -min
report_worst_slack -max

repair_timing_helper

set result [catch {detailed_placement} message]
if {$result != 0} {
  error "Detailed placement failed after repair in CTS: $message"
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
