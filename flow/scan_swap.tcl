# Mux-scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# The flow's own scan_replace fails on ASAP7, so each DFFHQNx1..3 is rebuilt here as the
# SDFH flop of the same drive and flavour under the same name. Flops with an asynchronous
# reset (reset synchronizers, TAP) have no scan twin and stay. Falling-edge flops (TDO) stay
# plain too, since their scan enable would have half a shift cycle against scan_en's 5 ns budget.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_${flavour} in the libraries"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, SI reads the flop's own QN, so no scan input is open or untimed
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set loop [odb::dbNet_create $block "${name}_scan_loop"]
    $output connect $loop
  }
  [$scan_flop findITerm SI] connect [$output getNet]
  incr swapped
}

# Any plain flop left would miss its chain
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Qx4_} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan swap: [llength $left] flops without a scan twin, such as [lindex $left 0]"
}
puts "scan swap: $swapped flops now mux-scan flops"
