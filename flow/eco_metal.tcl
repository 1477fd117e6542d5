# Metal-only ECO on the routed database of the release
#
# The patch rewires spare cells and adds nothing else: every cell, fill included, keeps
# its master, place and orientation, and only the nets that the patch touches are routed
# again. There is no repair, since any buffer or resize would change the base layers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Start state: every cell with fill, port shapes and clock nets
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [dict create]
foreach bterm [$block getBTerms] {
  dict set start_pins [$bterm getName] [pin_shapes $bterm]
}
set start_clock_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set start_clock_pins [$net getName] [net_pins $net]
  }
}

# The patch is read only now, so that anything it does is measured against the start.
source $::env(ECO_PATCH)
foreach {list kind} {patch_cells added patch_remove removed patch_clock_cells added} {
  if {[llength [set $list]] > 0} {
    error "eco: a metal-only patch has [llength [set $list]] cells to be $kind, first [lindex [set $list] 0]"
  }
}

# The router's state kept, fill left where it is
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

foreach name $patch_nets {
  odb::dbNet_create $block $name
}

# Spare pins onto their new nets. The spares and their tie nets are dont_touch, which
# refuses any new connection, so the marks come off around the change and go back after.
set touched [dict create]
set spares [dict create]
set clock_joins [dict create]
set clock_leaves [dict create]
foreach move $patch_connect {
  lassign $move inst_name pin_name net_name
  set inst [find_inst $inst_name]
  if {![string match spare_g* $inst_name]} {
    continue
  }
  dict set spares $inst_name [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [[$inst findITerm $pin_name] getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
}
foreach move $patch_connect {
  lassign $move inst_name pin_name net_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[dict exists $start_clock_pins [$old getName]]} {
      if {![string match spare_g*_dff_*/CLK $inst_name/$pin_name]} {
        error "eco: $inst_name/$pin_name would leave the clock net [$old getName]"
      }
      dict lappend clock_leaves [$old getName] $inst_name/$pin_name
    }
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set touched $net_name 1
  if {[dict exists $start_clock_pins $net_name]} {
    dict lappend clock_joins $net_name $inst_name/$pin_name
  }
}
dict for {name mark} $spares {
  [find_inst $name] setDoNotTouch $mark
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [string match spare_g*_low $name]} {
    $net setDoNotTouch 1
  }
}

# Touched nets only
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Antenna repair would insert diodes, so a violation is reported and left for sign-off.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
global_connect

# Every cell as it was, and the ports and clock nets unchanged
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[cell_state $inst] ne [dict get $start_cells $name]} {
    lappend changed "$name from [dict get $start_cells $name] to [cell_state $inst]"
  }
}
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
if {[llength $changed] > 0} {
  foreach line [lrange $changed 0 9] {
    puts "eco: $line"
  }
  error "eco: [llength $changed] cells added, removed, moved or resized in a metal-only ECO"
}
foreach bterm [$block getBTerms] {
  if {[pin_shapes $bterm] ne [dict get $start_pins [$bterm getName]]} {
    error "eco: pin [$bterm getName] changed"
  }
}
# Only the CLK pin of a spare flop may leave or join a clock net.
dict for {name pins} $start_clock_pins {
  set net [$block findNet $name]
  set joined [expr {[dict exists $clock_joins $name] ? [dict get $clock_joins $name] : {}}]
  set left [expr {[dict exists $clock_leaves $name] ? [dict get $clock_leaves $name] : {}}]
  foreach pin $joined {
    if {![string match spare_g*_dff_*/CLK $pin]} {
      error "eco: $pin would join the clock net $name"
    }
  }
  set expected $joined
  foreach pin $pins {
    if {$pin ni $left} {
      lappend expected $pin
    }
  }
  set expected [lsort $expected]
  if {$net eq "NULL" || [net_pins $net] ne $expected} {
    error "eco: clock net $name changed"
  }
}

# Counts
set used [dict size $spares]
set report [open $::env(REPORTS_DIR)/eco_counts.txt w]
puts $report "metal-only ECO"
puts $report "cells added 0"
puts $report "cells removed 0"
puts $report "cells moved or resized 0 of [dict size $start_cells], fill included"
puts $report "spare cells wired in $used"
puts $report "pins reconnected [llength $patch_connect]"
puts $report "nets added [llength $patch_nets]"
puts $report "nets rerouted [dict size $touched]"
puts $report "antenna violations $antennas"
puts $report "spare flops joining a clock net [llength [concat {*}[dict values $clock_joins]]]"
puts $report "spare flops leaving a clock net [llength [concat {*}[dict values $clock_leaves]]]"
puts $report "pins changed 0"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
