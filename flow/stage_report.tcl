# Slack by corner, cell counts and hold buffers of a saved stage

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCKS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# Wires as the stage knows them: estimated from placement, from the global routes, or extracted
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source [file join [file dirname [info script]] fastroute.tcl]
    global_route
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(ODB_FILE)].report.spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}

foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts [format "stage_report: %-5s %-5s worst %9.1f ps  total %11.1f ps" $corner $name $worst $total]
  }
}

# Insertion delay and skew of each tree
if {$::env(CLOCKS_PROPAGATED)} {
  report_clock_latency
  report_clock_skew
}

set cells 0
set hold_buffers 0
set flops 0
set latches 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  } elseif {[regexp {^D[HL]L} [$master getName]]} {
    incr latches
  }
}
puts "stage_report: cells $cells  flops $flops  latches $latches  hold buffers $hold_buffers"
