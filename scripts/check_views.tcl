# Read-back timing of sample ports at one corner, either on the routed block or
# through its abstract and model in the test top, and the clock insertion of each

# Block, or two copies in the test top
if {$::env(CHECK_SIDE) eq "block"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(LAYOUT_DB)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set copies {{}}
} else {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $::env(CHECK_TOP)
  foreach {name period} $::env(CHECK_PERIODS) {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_load $::env(CHECK_LOAD) [all_outputs]

  # Propagated, as at a top after its tree. With ideal clocks the timer moves
  # each copy's clock pins early by the model's insertion.
  set_propagated_clock [all_clocks]

  # The model's delay arcs and clock tree paths are nominal, and its setup and
  # hold already carry the block's derates, so the top derates the copies' cells
  # as the block does its own.
  lassign $::env(CHECK_DERATES) early late
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late $late -cell_delay

  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [get_cells [$inst getName]]
    set master [$inst getMaster]
    puts "check_views: link [$inst getName] [$master getName] block [$master isBlock] timed [get_property $cell is_macro] pins [llength [$inst getITerms]]"
    lappend copies "[string map {u_ {}} [$inst getName]]_"
  }
}

# Zero external delay against the port's own clock, and no uncertainty
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $::env(CHECK_PORTS) {
  foreach copy $copies {
    set object [get_ports $copy$port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock $clock $object
    } else {
      set_output_delay 0 -clock $clock $object
    }
  }
}

foreach {port clock} $::env(CHECK_PORTS) {
  foreach copy $copies {
    set object [get_ports $copy$port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set found [lmap path [find_timing_paths $side $object -path_delay $delay] { get_property $path slack }]
      lappend slacks [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]
    }
    puts "check_views: port $copy$port $clock [join $slacks { }]"
  }
}

# Insertion at the clock pins of the registers and macros, without derates, as
# the model's clock tree paths give it: by the pin's edge, and by the source edge
# that causes it. A pin behind a clock inverter rises half a period after the
# rising source edge, so every arrival is sorted by the half of the period it
# falls in, and counts from the start of that half.
if {$::env(CHECK_SIDE) eq "block"} {
  unset_timing_derate
  foreach clock [all_clocks] {
    set half [expr {[get_property $clock period] / 2.0}]
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set arrival [get_property $pin arrival_${side}_$edge]
          set source [expr {$arrival < $half ? "rise" : "fall"}]
          if {$source eq "fall"} {
            set arrival [expr {$arrival - $half}]
          }
          set sense [expr {$source eq $edge ? "positive" : "negative"}]
          dict lappend arrivals "$edge $sense $side" $arrival
        }
      }
    }
    foreach edge {rise fall} {
      foreach sense {positive negative} {
        if {[dict exists $arrivals "$edge $sense min"]} {
          set early [tcl::mathfunc::min {*}[dict get $arrivals "$edge $sense min"]]
          set late [tcl::mathfunc::max {*}[dict get $arrivals "$edge $sense max"]]
          puts "check_views: insertion [get_name $clock] $edge $sense $early $late"
        }
      }
    }
  }
} else {
  report_clock_latency -include_internal_latency -digits 3
}
