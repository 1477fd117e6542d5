# Spare cell groups for metal-only ECOs, after global placement

# The flow sources hooks inside a proc, so the names that the procs below share are made global.
global spare_rows spare_taken spare_width spare_cells spare_groups spare_clock
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set hook_dir [file dirname [file normalize [info script]]]

# Group contents
set spare_cells {}
set spare_width 0
set spec [open [file join $hook_dir spare_group.txt]]
foreach line [split [read $spec] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line kind cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $kind $index $master]
    incr spare_width [$master getWidth]
  }
}
close $spec

# The check allows 20 um from every row point to the farthest cell of a group.
# Planning aims at 19 so that a group shifted off a macro still covers its rows.
set reach [expr {19.0 * $dbu}]
set pitch [expr {24.0 * $dbu}]

# Rows and what is fixed in them: taps, endcaps and macros
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spare_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $spare_rows {
    lassign $row x0 x1 y0 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      dict lappend spare_taken $y0 [list [$box xMin] [$box xMax]]
    }
  }
}

# Free place for a group nearest a point, in any row
proc nearest_place {target_x target_y} {
  global spare_rows spare_taken spare_width
  set best {}
  set best_cost 1e18
  foreach row $spare_rows {
    lassign $row x0 x1 y0 y1 orient site
    set row_y [expr {($y0 + $y1) / 2.0}]
    if {abs($row_y - $target_y) >= $best_cost} {
      continue
    }
    set blocked [expr {[dict exists $spare_taken $y0] ? [lsort -integer -index 0 [dict get $spare_taken $y0]] : {}}]
    set start $x0
    foreach span [concat $blocked [list [list $x1 $x1]]] {
      lassign $span stop next
      set stop [expr {min($stop, $x1)}]
      set low [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set high [expr {$x0 + (($stop - $spare_width - $x0) / $site) * $site}]
      if {$low <= $high} {
        set want [expr {round($target_x - $spare_width / 2.0)}]
        set x [expr {$x0 + (($want - $x0) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {hypot($x + $spare_width / 2.0 - $target_x, $row_y - $target_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y0 $orient]
        }
      }
      set start [expr {max($start, $next)}]
    }
  }
  if {$best eq {}} {
    error "spares: no free place near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]"
  }
  return $best
}

# Spare flops sit on the main clock, so that the tree builder balances them with the rest
# and an ECO that takes one rewires only its D and QN.
set spare_clock [[$block findBTerm clk] getNet]
if {$spare_clock eq "NULL"} {
  error "spares: the clk port has no net"
}

# Cells of a group side by side in one row. Every other input is tied low, outputs stay
# open, and the spare tie-high is there for an ECO that needs a constant one.
set spare_groups {}
proc add_group {place} {
  global spare_groups spare_cells spare_taken spare_clock
  set block [ord::get_db_block]
  lassign $place x y orient
  set number [format %02d [expr {[llength $spare_groups] + 1}]]
  set low [odb::dbNet_create $block "spare_g${number}_low"]
  set tie_low ""
  set start $x
  set centres {}
  set cells {}
  foreach entry $spare_cells {
    lassign $entry kind index master
    set inst [odb::dbInst_create $block $master "spare_g${number}_${kind}_${index}"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend centres [expr {$x + [$master getWidth] / 2.0}]
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
      } else {
        $iterm connect $low
      }
    }
    if {$kind eq "tielo"} {
      set tie_low $inst
    }
    lappend cells $inst
  }
  [$tie_low findITerm L] connect $low

  # Marks last, since a dont_touch net or cell takes no new connection. A dont_touch
  # flop stops the tree builder (ODB-0370), so the flops are only fixed.
  $low setDoNotTouch 1
  foreach inst $cells {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  dict lappend spare_taken $y [list $start $x]
  set row_y [expr {$y + [[lindex $spare_cells 0 2] getHeight] / 2.0}]
  lappend spare_groups [list [lindex $centres 0] [lindex $centres end] $row_y]
}

proc group_distance {group point_x point_y} {
  lassign $group first last y
  expr {hypot(max(abs($point_x - $first), abs($point_x - $last)), $point_y - $y)}
}

# A regular grid over the core. A grid point on a macro or the keep-out moves to the
# nearest free row place, and two that land together count once.
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
set step_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {double([$core yMax] - [$core yMin]) / $lines}]
set placed_at [dict create]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set target_y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
    set place [nearest_place $target_x $target_y]
    set near 0
    dict for {key other} $placed_at {
      lassign $other x y
      if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < $step_y / 2} {
        set near 1
      }
    }
    if {!$near} {
      dict set placed_at [llength $spare_groups] $place
      add_group $place
    }
  }
}
set grid_groups [llength $spare_groups]

# Row points every micron and the reach of the nearest group to each
set points {}
foreach row $spare_rows {
  lassign $row x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x $x0} {$x < $x1} {incr x $dbu} {
    lappend points [list $x $y]
  }
  lappend points [list $x1 $y]
}
set reaches {}
foreach point $points {
  lassign $point x y
  set nearest 1e18
  foreach group $spare_groups {
    set nearest [expr {min($nearest, [group_distance $group $x $y])}]
  }
  lappend reaches $nearest
}

# One more group at the worst row point until every point is within reach
set limit 40
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach value $reaches {
    if {$value > $worst} {
      set worst $value
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  if {[llength $spare_groups] - $grid_groups >= $limit} {
    error "spares: a row point [expr {$worst / $dbu}] um from the nearest group after $limit added groups"
  }
  lassign [lindex $points $worst_index] x y
  add_group [nearest_place $x $y]
  set group [lindex $spare_groups end]
  set index 0
  foreach point $points {
    lassign $point x y
    lset reaches $index [expr {min([lindex $reaches $index], [group_distance $group $x $y])}]
    incr index
  }
}

global_connect
puts [format "spares: %d groups (%d on the grid of %d by %d), %d cells, farthest row point %.2f um" \
  [llength $spare_groups] $grid_groups $columns $lines [expr {[llength $spare_groups] * [llength $spare_cells]}] \
  [expr {$worst / $dbu}]]
