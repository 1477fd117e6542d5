# Scan chains reordered by clock leaf once the tree is built

# Each chain keeps its flops, its ends and its lockup latches. Between them, flops that share a
# leaf of the tree are brought together, so that most shift paths start and end on one leaf
# and need no hold buffers. Across leaves the skew cost about one hold buffer per link.
set block [ord::get_db_block]

proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI")
          || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
          || [string match scan_out_buffer_* [$inst getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan reorder: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set moved 0
set chain 0
while {[set start [$block findInst "scan_in_buffer_$chain"]] ne "NULL"} {
  # Segments between the chain's ends and its lockup latches
  set segments {}
  set segment {}
  set element [scan_successor [[$start findITerm Y] getNet]]
  while {![string match scan_out_buffer_* [$element getName]]} {
    if {[string match scan_lockup_* [$element getName]]} {
      lappend segments $segment
      set segment {}
      set element [scan_successor [[$element findITerm Q] getNet]]
      continue
    }
    lappend segment $element
    set element [scan_successor [[$element findITerm QN] getNet]]
  }
  lappend segments $segment

  foreach segment $segments {
    if {[llength $segment] < 4} {
      continue
    }

    # A synchronizer's two stages move as one. An open pair at the end stays in front of the
    # segment's last flop.
    set units {}
    set tail {}
    foreach inst [lrange $segment 1 end-1] {
      lappend tail $inst
      if {[string match u_*sync*first_stage* [$inst getName]]} {
        continue
      }
      lappend units $tail
      set tail {}
    }

    # Leaves in the order that the chain first meets them
    set leaves {}
    set by_leaf [dict create]
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      if {![dict exists $by_leaf $leaf]} {
        lappend leaves $leaf
      }
      dict lappend by_leaf $leaf $unit
    }
    set order [list [lindex $segment 0]]
    foreach leaf $leaves {
      foreach unit [dict get $by_leaf $leaf] {
        lappend order {*}$unit
      }
    }
    lappend order {*}$tail [lindex $segment end]

    foreach inst [lrange $segment 1 end] {
      [$inst findITerm SI] disconnect
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    incr moved [llength $order]
  }
  incr chain
}

# Buffers left driving nothing once the shift paths moved
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
puts "scan reorder: $chain chains, $moved flops placed by clock leaf, $removed idle buffers removed"
