# SRAM clocks on the register tree, scan chains by leaf, then repair against port budgets
# that follow the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Nets of the clk tree, from the port down through buffers but not through clock gates,
# which the SRAMs must not sit behind
set root [[$block findBTerm clk] getNet]
set tree_nets {}
set queue [list $root]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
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

# Mean of early and late arrival at one corner
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts: no clk arrival at [get_full_name $pin] in $scene: $text"
  }
  expr {($early + $late) / 2.0}
}

# Latest clock arrival at the loads of a tree net, other than the given buffer
proc latest_load {net buffer} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend times [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  tcl::mathfunc::max 0.0 {*}$times
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# Register sinks of clk, as the clock report counts them
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    lappend registers [list $pin [$block findITerm [get_full_name $pin]]]
  }
}

# Estimates that foretell extraction, where the layout tool can make them
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}

# Each SRAM gets a clock branch of its own, fed from a tree net that passes within 40 um: a
# buffer at its clock pin, and a delay buffer behind it where the branch must wait. The buffer
# stands at the pin and not at the tree, so that the net to the pin is a few um long. In
# release 1.0 the buffers stood at distant tree drivers, and the router laid up to 112 um of
# M6 and M7 to the pin, which the estimate had priced as M5.
#
# Each candidate is timed at both corners against the registers within 20 um of the pin less
# the planned lead, and the one whose worse corner comes nearest is kept. A tap high above
# those registers is charged a tenth of the tree delay below it, because that part is not
# shared with the SRAM, so its estimate errors do not cancel.
#
# A tap must not make the other loads of its net more than 3 ps later. The registers lie within
# about 25 ps of the clk mean at SS and may lie within 30, and a branch on a net driven by a
# BUFx2 once made the registers below it 15 ps later.
set pulls $::env(SRAM_CLOCK_PULL)
set reach [expr {40.0 * $dbu}]
set local_radius [expr {20.0 * $dbu}]
set first_size BUFx4_ASAP7_75t_L
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set unshared_cost 0.1
set load_limit 3.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc branch_error {clock_pins targets} {
  estimate_parasitics -placement
  set worst 0.0
  set arrivals {}
  dict for {scene target} $targets {
    foreach pin $clock_pins {
      set arrival [scene_arrival $pin $scene]
      set worst [expr {max($worst, abs($arrival - $target))}]
    }
    dict set arrivals $scene $arrival
  }
  list $worst $arrivals
}

proc add_delay {block buffer sram_net name master} {
  set delay [odb::dbInst_create $block $master "clkdly_sram_$name"]
  set delay_net [odb::dbNet_create $block "clknet_sram_${name}_delay"]
  $delay_net setSigType CLOCK
  [$buffer findITerm Y] connect $delay_net
  [$delay findITerm A] connect $delay_net
  [$delay findITerm Y] connect $sram_net
  lassign [$buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

proc remove_delay {delay buffer sram_net} {
  set delay_net [[$delay findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
}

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
  set name [$inst getName]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set clock_pins [lmap iterm $pins {get_pins $name/[[$iterm getMTerm] getName]}]

  # Targets from fresh estimates, since the rules or the last branch changed the wires
  estimate_parasitics -placement
  set near {}
  foreach register $registers {
    if {[distance [lindex $register 1] $pin_x $pin_y] <= $local_radius} {
      lappend near [lindex $register 0]
    }
  }
  if {[llength $near] == 0} {
    error "post_cts: no registers within 20 um of the clock pin of $name"
  }
  set targets {}
  dict for {scene pull} $pulls {
    set times [lmap pin $near {scene_arrival $pin $scene}]
    dict set targets $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pull}]
  }
  set local_slow [expr {[dict get $targets slow] + [dict get $pulls slow]}]

  set candidates {}
  foreach net $tree_nets {
    if {[driver_of $net] eq "NULL"} {
      continue
    }
    set gap [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance $iterm $pin_x $pin_y}]]
    if {$gap <= $reach} {
      lappend candidates [list $net $gap]
    }
  }
  if {[llength $candidates] == 0} {
    error "post_cts: no clk tree net within 40 um of the clock pin of $name"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $first_size] "clkbuf_sram_$name"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set tap_pin [get_pins [$buffer getName]/A]

  # Tree nets ranked by their driver's arrival plus what one branch adds on the nearest net
  set nearest [lindex [lsort -real -index 1 $candidates] 0 0]
  [$buffer findITerm A] connect $nearest
  lassign [branch_error $clock_pins $targets] worst arrivals
  [$buffer findITerm A] disconnect
  set nearest_output [driver_of $nearest]
  set nearest_output [get_pins [[$nearest_output getInst] getName]/[[$nearest_output getMTerm] getName]]
  set ranked {}
  foreach entry $candidates {
    set output [driver_of [lindex $entry 0]]
    set output [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
    set predicted 0.0
    dict for {scene target} $targets {
      set branch [expr {[dict get $arrivals $scene] - [scene_arrival $nearest_output $scene]}]
      set predicted [expr {max($predicted, abs([scene_arrival $output $scene] + $branch - $target))}]
    }
    set predicted [expr {$predicted + $unshared_cost * ($local_slow - [scene_arrival $output slow])}]
    lappend ranked [list $predicted [lindex $entry 0]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 3]

  set best {}
  foreach entry $ranked {
    set net [lindex $entry 1]
    estimate_parasitics -placement
    set untapped [latest_load $net $buffer]
    [$buffer findITerm A] connect $net
    foreach wait {0 1} {
      if {$wait} {
        set delay [add_delay $block $buffer $sram_net $name $delay_master]
      }
      foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        lassign [branch_error $clock_pins $targets] worst arrivals
        set unshared [expr {$local_slow - [scene_arrival $tap_pin slow]}]
        set slowed [expr {[latest_load $net $buffer] - $untapped}]
        set score [expr {$worst + $unshared_cost * $unshared}]
        if {$slowed > $load_limit} {
          set score [expr {$score + 1000.0 + $slowed}]
        }
        if {[llength $best] == 0 || $score < [lindex $best 0]} {
          set best [list $score $net $size $wait $arrivals $worst $slowed]
        }
      }
      if {$wait} {
        remove_delay $delay $buffer $sram_net
      }
    }
    [$buffer findITerm A] disconnect
  }

  lassign $best score net size wait arrivals worst slowed
  $buffer swapMaster [[ord::get_db] findMaster $size]
  [$buffer findITerm A] connect $net
  lappend sram_buffers [$buffer getName]
  if {$wait} {
    lappend sram_buffers [[add_delay $block $buffer $sram_net $name $delay_master] getName]
  }
  set line "post_cts: %s from %s by %s%s, slow %.1f ps (target %.1f), fast %.1f ps (target %.1f), tap loads %+.1f ps"
  puts [format $line $name [$net getName] $size [expr {$wait ? " and a delay buffer" : ""}] \
    [dict get $arrivals slow] [dict get $targets slow] [dict get $arrivals fast] [dict get $targets fast] $slowed]
}

# Late gated branches
# The tree builder balances the branches behind clock gates coarsely. In one 2.0 layout the
# BUFx2 leaves behind five gates on one leaf net ended 32 ps after the clk mean at SS, over
# the 30 ps that every register must keep. A leaf whose registers average more than 15 ps
# after the mean at SS is made one size larger, with the buffers and inverters between it
# and its clock gate, and the round is repeated while any leaf is that late. The gate itself
# keeps its size, because the netlist simulations model only ICGx1.
set late_limit 15.0
set ladders [list \
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
   BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L
   INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L}]

proc next_size {master ladders} {
  foreach ladder $ladders {
    set index [lsearch $ladder $master]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return ""
}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set leaf_times [dict create]
  set total 0.0
  foreach register $registers {
    set time [scene_arrival [lindex $register 0] slow]
    set total [expr {$total + $time}]
    set driver [driver_of [[lindex $register 1] getNet]]
    dict lappend leaf_times [[$driver getInst] getName] $time
  }
  set mean [expr {$total / [llength $registers]}]

  set chosen [dict create]
  set late 0
  dict for {leaf times} $leaf_times {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$leaf_mean - $mean <= $late_limit} {
      continue
    }
    incr late
    set inst [$block findInst $leaf]
    while {$inst ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set chosen [$inst getName] 1
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [lsearch -exact $tree_nets [$input getNet]] >= 0} {
        break
      }
      set upstream [driver_of [$input getNet]]
      set inst [expr {$upstream eq "NULL" ? "NULL" : [$upstream getInst]}]
    }
  }
  puts [format "post_cts: round %d, clk mean %.1f ps at SS, %d leaves over %.0f ps late" $round $mean $late $late_limit]
  if {$late == 0} {
    break
  }

  set resized 0
  foreach name [dict keys $chosen] {
    set inst [$block findInst $name]
    set size [next_size [[$inst getMaster] getName] $ladders]
    if {$size ne ""} {
      puts "post_cts: $name [[$inst getMaster] getName] to $size"
      $inst swapMaster [[ord::get_db] findMaster $size]
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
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
