# Scan chains by placement, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set strips [expr {2 * $chain_count}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Clock of a net: the port it comes from through buffers, inverters and clock gates,
# and whether it arrives inverted
proc clock_source {net} {
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "scan stitch: clock net [$net getName] is driven by $master"
    }
  }
}

# Scan flops with their clock port. All of them take the rising edge.
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  if {$inverted || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "scan stitch: [$inst getName] is clocked on the falling edge"
  }
  dict set clock_of $inst $port
  lappend flops $inst
}

# A synchronizer's first stage is followed by its own second stage, so that its output feeds
# that flop alone, as the crossing rules ask of a first stage, also in scan.
set second_of [dict create]
set by_name [dict create]
foreach inst $flops {
  dict set by_name [$inst getName] $inst
}
foreach inst $flops {
  set name [$inst getName]
  if {[string match u_*sync*first_stage* $name]} {
    set partner [string map {first_stage second_stage} $name]
    if {![dict exists $by_name $partner]} {
      error "scan stitch: no second stage $partner for $name"
    }
    dict set second_of $inst [dict get $by_name $partner]
  }
}
set seconds [dict values $second_of]

# Each clock's flops in vertical strips of equal count, walked up and down in turn from west
# to east. Clocks follow one another, so only their joins need lockups. The smallest clocks
# come first, so that every chain ends on a clk flop, which is what the scan_out budgets count from.
set domains [dict create]
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [dict get $clock_of $inst] [list $x $y $inst]
}
set sizes {}
dict for {clock placed} $domains {
  lappend sizes [list $clock [llength $placed]]
}
set order {}
foreach entry [lsort -integer -index 1 $sizes] {
  lassign $entry clock count
  set placed [lsort -integer -index 0 [dict get $domains $clock]]
  set domain_strips [expr {max(1, round($strips * double($count) / [llength $flops]))}]
  set per_strip [expr {double($count) / $domain_strips}]
  for {set strip 0} {$strip < $domain_strips} {incr strip} {
    set first [expr {int(round($strip * $per_strip))}]
    set last [expr {int(round(($strip + 1) * $per_strip)) - 1}]
    set column [lsort -integer -index 1 [lrange $placed $first $last]]
    if {$strip % 2} {
      set column [lreverse $column]
    }
    foreach item $column {
      set inst [lindex $item 2]
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
  }
}

# Cut into chains of equal length. A cut never falls between the two stages of a synchronizer.
set chains {}
set start 0
set total [llength $order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {int(round(($chain + 1) * double($total) / $chain_count))}]
  while {$end < $total && [dict exists $second_of [lindex $order [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_between {inst first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
}

# Wire each chain from its scan_in port to its scan_out port, through a buffer at each port
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous_net [output_net $buffer Y]
  place_between $buffer [lindex $members 0] [lindex $members 0]
  set previous ""

  foreach inst $members {
    if {$previous ne "" && [dict get $clock_of $previous] ne [dict get $clock_of $inst]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[incr lockups]"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      place_between $latch $previous $inst
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $inst QN]
    set previous $inst
  }

  # The port was tied low until now
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  place_between $buffer $previous $previous
}

set lengths [lmap members $chains {llength $members}]
puts "scan stitch: [llength $flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

# The port buffers and lockups were created after the power grid's own global_connect
global_connect
