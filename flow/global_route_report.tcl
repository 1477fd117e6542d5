# M6 use over the bank rows, where no other layer runs east-west

set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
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
