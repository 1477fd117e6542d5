# Port buffers

# Every input must drive exactly one buffer and every output must be driven by
# one. Timing-driven global placement rebuffers port nets and can take a port
# buffer out (axi_awready reached an AO221 in the second whole run), so this
# runs after it, on the stitched chains. The port nets are then kept, and no
# later repair can move a load onto them. PORT_BUFFERS_CHECK=1 only checks.

set block [ord::get_db_block]
set port_buffer_cell BUFx3_ASAP7_75t_L
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]

proc port_is_buffer {inst} {
  # The slow and the fast library both hold the cell
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc port_location {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Ports that the tree builder or global_connect own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_nets_to_check {block clock_ports} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

# A port is buffered when its net holds the port and one buffer pin, and nothing else.
proc port_fault {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 1} {
    return "[llength [$net getBTerms]] ports on one net"
  }
  if {[llength $iterms] != 1} {
    return "[llength $iterms] cell pins on the port net"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![port_is_buffer $inst]} {
    return "meets [$inst getName] ([[$inst getMaster] getName]), not a buffer"
  }
  return ""
}

set ports [port_nets_to_check $block $clock_ports]

# Repair
set inserted 0
if {![info exists ::env(PORT_BUFFERS_CHECK)] || $::env(PORT_BUFFERS_CHECK) != 1} {
  foreach bterm $ports {
    set net [$bterm getNet]
    if {[port_fault $bterm] eq ""} {
      continue
    }
    $net setDoNotTouch 0
    set name [$bterm getName]
    # Bus brackets would need escaping in every netlist and SPEF, so the new names drop them
    set stem [string map {[ _ ] {}} $name]
    set location [port_location $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      # The new buffer takes every load of the port net
      set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_in_$stem"]
      set inner [odb::dbNet_create $block "port_buffer_in_${stem}_net"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The old driver and its other loads stay on an inner net, the port gets the buffer
      set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_out_$stem"]
      set inner [odb::dbNet_create $block "port_buffer_out_${stem}_net"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign $location x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "port buffer: $name [$bterm getIoType] gets [$buffer getName]"
    incr inserted
  }
  if {$inserted > 0} {
    global_connect
  }
}

# Check and keep
set faults 0
foreach bterm $ports {
  set fault [port_fault $bterm]
  if {$fault ne ""} {
    puts "port buffer fault: [$bterm getName] $fault"
    incr faults
    continue
  }
  [$bterm getNet] setDoNotTouch 1
}
puts "port buffers: [llength $ports] ports, $inserted buffers inserted, $faults faults"
if {$faults > 0} {
  error "port buffers: $faults ports without exactly one buffer"
}
