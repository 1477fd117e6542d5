# SRAM clock pins off the clock net before the tree is built

# Left on the net, the SRAM clock pins get a tree of their own that reaches them well after
# the registers, and every SRAM input then needs hold buffers. post_cts.tcl hangs them on the
# register tree instead.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr released
    }
  }
}
puts "pre_cts: $released SRAM clock pins taken off the clock net"

# Clock wires are priced as M5, where the tree is routed, rather than as the platform's average
set_wire_rc -clock -layer M5

# Clock gates whose registers spread far are split into copies, one for each group of nearby
# registers. A gate of a 256-bit beat register sits between both bank channels and the east
# strip, and its branch reached the far registers 40 to 50 ps after the rest of the tree.
set gate_span 40.0
set dbu [$block getDbUnitsPerMicron]

proc split_by_place {sinks span dbu} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $sinks] < 2 || ($width <= $span && $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $span $dbu] \
                 [split_by_place [lrange $sorted $half end] $span $dbu]]
}

proc place_at_center {inst sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

set copies 0
foreach inst [$block getInsts] {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_clock_gate]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_by_place $sinks $gate_span $dbu]
  place_at_center $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[[$output getNet] getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach sink $group {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $net
    }
    place_at_center $copy $group
    incr copies
  }
  puts "pre_cts: [$inst getName] drives [llength $sinks] registers in [llength $groups] groups"
}
puts "pre_cts: $copies clock gate copies"
global_connect
detailed_placement
