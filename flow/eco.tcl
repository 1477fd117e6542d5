# Functional ECO on the routed database of the release before
#
# The patch names the new gates, the register and port pins that move onto them,
# and the start cells that are left without loads. New gates go into free sites
# beside their loads while every start cell keeps its place, and only the nets
# that the patch touches are routed again. A register whose clock edge changes
# moves onto a new clock inverter that joins its leaf. The stage stops if a start
# cell moved, a pin changed or a clock net changed beyond that.

# A metal-only patch, which only rewires spare cells, has a layout step of its own.
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)} {
  source [file join [file dirname [file normalize [info script]]] eco_metal.tcl]
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Start state: places of the cells and shapes of the pins
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set start_pins [$bterm getName] $shapes
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_clock_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set start_clock_pins [$net getName] [net_pins $net]
  }
}
if {[dict size $start_clock_pins] == 0} {
  error "eco: the start database has no clock net"
}

# Fillers out, the router's state kept
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Nets whose pins change are routed again
set touched [dict create]

# New nets and gates
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $patch_cells {
  lassign $cell cell_name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $cell_name]
  dict for {pin name} $pins {
    set net [find_net $name]
    [$inst findITerm $pin] connect $net
    dict set touched $name 1
  }
  lappend added $inst
}

# Register, gate and port pins onto their new drivers
set clock_moves [dict create]
foreach move $patch_connect {
  lassign $move inst_name pin_name net_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[dict exists $start_clock_pins [$old getName]]} {
      dict lappend clock_moves [$old getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set touched $net_name 1
}

# Start cells left without loads
set removed 0
foreach name $patch_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# The supply rules of the power grid step do not travel with the database, so new
# gates, repair buffers and fill would stay off VDD and VSS without them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Each new gate starts at the centre of the start cells on its nets, then the
# legalizer moves only the new gates into free sites. A clock inverter starts at
# the centre of its registers, and the new gate of a port register beside the cell
# that the patch names.
proc pin_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
dict for {name beside} $patch_places {
  set x_sum 0
  set y_sum 0
  foreach other $beside {
    lassign [pin_centre [find_inst $other]] x y
    incr x_sum $x
    incr y_sum $y
  }
  set inst [find_inst $name]
  $inst setLocation [expr {$x_sum / [llength $beside]}] [expr {$y_sum / [llength $beside]}]
  $inst setPlacementStatus PLACED
  dict set placed $name 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $start_places [$peer getName]] || [dict exists $placed [$peer getName]]} {
          lassign [pin_centre $peer] x y
          incr x_sum $x
          incr y_sum $y
          incr count
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $placed]}] new gates have no placed neighbour"
}

# Repair touches only what the patch added or connected: every start cell keeps its
# size, and untouched nets are left alone.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched] {
  unset_dont_touch [get_nets $name]
}

# The clock inverters and their nets stay as the patch made them.
set clock_nets {}
foreach name $patch_clock_cells {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend clock_nets [$net getName]
    }
  }
}
foreach name $patch_clock_cells {
  set_dont_touch [get_cells $name]
}
foreach name $clock_nets {
  set_dont_touch [get_nets $name]
}

# A start cell that drives a touched net may take another cell of the same
# footprint, so that repair can buffer the new loads that it cannot carry without
# moving anything. A weak start inverter 34 um from its new load broke the slew
# limit while every start cell was marked.
set start_masters [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $start_places [$inst getName]] && $name ni $clock_nets} {
      dict set start_masters [$inst getName] [[$inst getMaster] getName]
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
}
set_propagated_clock [all_clocks]
set patch_masters [dict create]
foreach inst $added {
  dict set patch_masters [$inst getName] [[$inst getMaster] getName]
}

# Cells that repair added join the new ones, with their nets
proc collect_new {} {
  global block start_places added touched
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# New cells into free sites, with the start cells locked where they are
# A start cell may only change to a cell of its own width, since a wider one would
# move its origin or overlap a neighbour, so a wider cell from repair is taken back.
# Repair also left one start cell off its place once without a change of cell, so
# every start cell returns to its start place before the new cells are legalized.
set widened 0
set put_back 0
proc keep_start_places {} {
  global block start_places start_masters widened put_back
  dict for {name master} $start_masters {
    set inst [$block findInst $name]
    set start [[ord::get_db] findMaster $master]
    if {[[$inst getMaster] getWidth] != [$start getWidth]} {
      $inst swapMaster $start
      incr widened
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
      lassign [dict get $start_places $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr put_back
    }
  }
}

proc legalize_new {} {
  global block start_places
  keep_start_places
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

proc route_touched {} {
  global block touched
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

# First round on placement estimates. The patch may hang many new loads on one
# existing net, so design rules come first. The release asks for 10 ps of setup
# at SS, and repair aims 20 ps past the estimate.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
repair_timing -setup -setup_margin 20 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
collect_new
set first_places [dict create]
foreach inst $added {
  dict set first_places [$inst getName] [$inst getLocation]
}
legalize_new

# How far the legalizer took the new gates
set displaced 0
foreach inst $added {
  lassign [dict get $first_places [$inst getName]] x y
  lassign [$inst getLocation] x_now y_now
  set displaced [expr {max($displaced, abs($x_now - $x) + abs($y_now - $y))}]
}
route_touched

# Second round on extracted wires, since estimates of the long new nets run short.
# Sign-off found slews up to 342 ps against the kit's 320 after a first round alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
repair_timing -setup -setup_margin 15 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
collect_new
legalize_new
route_touched

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and supplies. The repair marks come off first, since global_connect
# leaves a cell off a dont_touch supply net.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
filler_placement $::env(FILL_CELLS)
global_connect


# Start cells in their places and pins unchanged
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  foreach name [lrange $moved 0 4] {
    set inst [$block findInst $name]
    puts "eco: $name was at [dict get $start_places $name], is at [$inst getLocation] [$inst getOrient] as [[$inst getMaster] getName]"
  }
  error "eco: [llength $moved] start cells moved, first [lrange $moved 0 4]"
}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [dict get $start_pins [$bterm getName]]} {
    error "eco: pin [$bterm getName] changed"
  }
}

# Clock nets as they were, less the registers that moved onto a clock inverter
# and with that inverter on their leaf
set clock_inputs [dict create]
foreach name $patch_clock_cells {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend clock_inputs [[$iterm getNet] getName] $name/[[$iterm getMTerm] getName]
    }
  }
}
dict for {name pins} $start_clock_pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: clock net $name is gone"
  }
  set gone [expr {[dict exists $clock_moves $name] ? [dict get $clock_moves $name] : {}}]
  set joined [expr {[dict exists $clock_inputs $name] ? [dict get $clock_inputs $name] : {}}]
  set expected $joined
  foreach pin $pins {
    if {$pin ni $gone} {
      lappend expected $pin
    }
  }
  set now [net_pins $net]
  if {$now ne [lsort $expected]} {
    puts "eco: $name has [llength $now] pins, expected [llength $expected]"
    foreach pin $now {
      if {$pin ni $expected} {
        puts "eco: $name has $pin"
      }
    }
    foreach pin $expected {
      if {$pin ni $now} {
        puts "eco: $name lacks $pin"
      }
    }
    error "eco: clock net $name changed beyond the patch"
  }
}

# Counts
set resized 0
dict for {name master} $patch_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set report [open $::env(REPORTS_DIR)/eco_counts.txt w]
puts $report "cells added [llength $added], [expr {[llength $added] - [llength $patch_cells]}] of them by repair"
puts $report "cells removed $removed"
puts $report "new cells resized by repair $resized"
set start_resized 0
dict for {name master} $start_masters {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr start_resized
  }
}
puts $report "start cells resized, same footprint $start_resized"
puts $report "start cell widenings taken back $widened"
puts $report "start cells put back in place after repair $put_back"
puts $report "clock inverters added [llength $patch_clock_cells]"
puts $report "registers moved onto a clock inverter [tcl::mathop::+ 0 {*}[lmap pins [dict values $clock_moves] { llength $pins }]]"
puts $report "nets rerouted [dict size $touched]"
puts $report [format "new gates moved by the legalizer at most %.2f um" [expr {$displaced / double($dbu)}]]
puts $report "start cells moved 0"
puts $report "clock net changes beyond the patch 0"
puts $report "pins changed 0"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
