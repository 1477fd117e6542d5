# SRAM clock branches against the global routes, then M6 use over the bank rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimates that foretell extraction, where the layout tool can make them
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}

# The tree step chose each SRAM's clock branch from placement. With the global routes the
# branch and its nearby registers are priced by the layers they run on. Where a pin has come
# more than a quarter of its tolerance off the planned lead, its branch buffer is resized,
# and a delay buffer put in or taken out, whichever comes nearest at the worse corner. The
# tap stays, since a new stub would have no route to price, and a larger buffer must not make
# the other loads of the tap net more than 3 ps later.
set pulls $::env(SRAM_CLOCK_PULL)
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set local_radius [expr {20.0 * $dbu}]
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set load_limit 3.0

proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "global_route: no clk arrival at [get_full_name $pin] in $scene: $text"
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

proc branch_error {clock_pins targets} {
  estimate_parasitics -global_routing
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

set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    lappend registers [list $pin [$block findITerm [get_full_name $pin]]]
  }
}

# The macros are listed first, because the loop below destroys delay cells that a list of
# every instance would still hold.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set_propagated_clock [all_clocks]
global_route -start_incremental
set changed 0
foreach inst $macros {
  set name [$inst getName]
  set pins [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getName] in {clk rclk wclk} ? $iterm : [continue]}
  }]
  set buffer [$block findInst "clkbuf_sram_$name"]
  if {[llength $pins] == 0 || $buffer eq "NULL"} {
    error "global_route: $name has no clock branch of its own"
  }
  set clock_pins [lmap iterm $pins {get_pins $name/[[$iterm getMTerm] getName]}]
  set sram_net [[lindex $pins 0] getNet]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # Targets from fresh estimates, since the rules or the last branch changed the wires
  estimate_parasitics -global_routing
  set near {}
  foreach register $registers {
    lassign [[lindex $register 1] getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $local_radius} {
      lappend near [lindex $register 0]
    }
  }
  set targets {}
  dict for {scene pull} $pulls {
    set times [lmap pin $near {scene_arrival $pin $scene}]
    dict set targets $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pull}]
  }

  lassign [branch_error $clock_pins $targets] worst arrivals
  set before $worst
  set before_size [[$buffer getMaster] getName]
  set before_wait [expr {[$block findInst "clkdly_sram_$name"] ne "NULL"}]
  if {$worst > $tolerance / 4.0} {
    unset_dont_touch [get_cells clk*_sram_$name]
    set tap_net [[$buffer findITerm A] getNet]
    set loads_before [latest_load $tap_net $buffer]
    set delay [$block findInst "clkdly_sram_$name"]
    set best [list $worst [[$buffer getMaster] getName] [expr {$delay ne "NULL"}] $arrivals]
    foreach wait {0 1} {
      if {$wait && $delay eq "NULL"} {
        set delay [odb::dbInst_create $block $delay_master "clkdly_sram_$name"]
        set delay_net [odb::dbNet_create $block "clknet_sram_${name}_delay"]
        $delay_net setSigType CLOCK
        [$buffer findITerm Y] connect $delay_net
        [$delay findITerm A] connect $delay_net
        [$delay findITerm Y] connect $sram_net
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
      } elseif {!$wait && $delay ne "NULL"} {
        set delay_net [[$delay findITerm A] getNet]
        [$buffer findITerm Y] connect $sram_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        set delay NULL
      }
      foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        lassign [branch_error $clock_pins $targets] worst arrivals
        if {$worst < [lindex $best 0] - 1.0 && [latest_load $tap_net $buffer] - $loads_before <= $load_limit} {
          set best [list $worst $size $wait $arrivals]
        }
      }
    }
    lassign $best worst size wait arrivals
    $buffer swapMaster [[ord::get_db] findMaster $size]
    if {!$wait} {
      set delay_net [[$delay findITerm A] getNet]
      [$buffer findITerm Y] connect $sram_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
    set_dont_touch [get_cells clk*_sram_$name]
    if {$size ne $before_size || $wait != $before_wait} {
      incr changed
    }
  }
  set delay [$block findInst "clkdly_sram_$name"]
  set line "global_route: %s by %s%s, slow %.1f ps (target %.1f), fast %.1f ps (target %.1f), %.1f ps off, %.1f before"
  puts [format $line $name [[$buffer getMaster] getName] [expr {$delay ne "NULL" ? " and a delay buffer" : ""}] \
    [dict get $arrivals slow] [dict get $targets slow] [dict get $arrivals fast] [dict get $targets fast] \
    $worst $before]
}
detailed_placement
global_route -end_incremental
puts "global_route: $changed SRAM clock branches changed"

# Repair again with these estimates, which also see the moved SRAM clocks
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

# M6 use over the bank rows, where no other layer runs east-west

set m6 [[[ord::get_db] getTech] findLayer M6]
set pitch [$m6 getPitchY]
set keep_clear [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}

# M6 straps of the grid, to count the tracks that stay free over each bank
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m6} {
        lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
      }
    }
  }
}

# Nets whose M6 guides cross the vertical center line of a bank
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    foreach inst $banks {
      set bank [$inst getBBox]
      set middle [expr {([$bank xMin] + [$bank xMax]) / 2}]
      if {[$box xMin] <= $middle && [$box xMax] >= $middle
          && [$box yMax] > [$bank yMin] && [$box yMin] < [$bank yMax]} {
        dict set crossing [$inst getName] [$net getName] 1
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/m6_over_banks.rpt w]
puts $report [format "%-28s %8s %8s %8s %6s" bank tracks free nets use%]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set bank [$inst getBBox]
  set middle [expr {([$bank xMin] + [$bank xMax]) / 2}]
  set tracks 0
  set free 0
  for {set y [expr {([$bank yMin] / $pitch + 1) * $pitch}]} {$y < [$bank yMax]} {incr y $pitch} {
    incr tracks
    set blocked 0
    foreach strap $straps {
      lassign $strap y0 y1 x0 x1
      if {$x0 <= $middle && $x1 >= $middle && $y > $y0 - $keep_clear && $y < $y1 + $keep_clear} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set nets 0
  if {[dict exists $crossing [$inst getName]]} {
    set nets [dict size [dict get $crossing [$inst getName]]]
  }
  puts $report [format "%-28s %8d %8d %8d %6.1f" [$inst getName] $tracks $free $nets [expr {100.0 * $nets / $free}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/m6_over_banks.rpt]

# Port buffers, after the last repair that could have moved a load
set ::env(PORT_BUFFERS_CHECK) 1
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
