# Power of a routed layout at the typical corner from a workload's activity, and optionally its static drop

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_LVT_TT_nldm_*.lib*] [glob $lib_dir/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*] \
    [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power

# The total row of the design, in watts
sta::redirect_string_begin
report_power
set table [sta::redirect_string_end]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $table -> total_w

# Each SRAM carries a fixed power on top of its Liberty power
set extra_mw {fakeram_256x128 3.0 fakeregfile_64x64 0.8}
set macros_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $extra_mw $master]} {
    set macros_mw [expr {$macros_mw + [dict get $extra_mw $master]}]
  }
}
puts [format "layout_power: liberty %.3f mW, macro extra %.1f mW, total %.3f mW" \
  [expr {$total_w * 1e3}] $macros_mw [expr {$total_w * 1e3 + $macros_mw}]]

if {[info exists ::env(DROP_SOURCES)]} {
  # Static drop fed at the bump points of DROP_SOURCES, one file a rail (x, y in um)
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $extra_mw $master]} {
      continue
    }
    sta::redirect_string_begin
    report_power -instances [get_cells [$inst getName]]
    set rows [sta::redirect_string_end]
    set liberty_w [lindex [split [string trim $rows] \n] end end-1]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty_w + [dict get $extra_mw $master] * 1e-3}]
  }

  foreach {net volts} {VDD 0.7 VSS 0.0} {
    set points [open $::env(DROP_SOURCES)/$net.points]
    set sources [open $::env(DROP_SOURCES)/$net.vsrc w]
    foreach line [split [string trim [read $points]] \n] {
      lassign $line x y
      puts $sources "$x, $y, 0.1, $volts"
    }
    close $points
    close $sources
    analyze_power_grid -net $net -vsrc $::env(DROP_SOURCES)/$net.vsrc -voltage_file $::env(DROP_SOURCES)/$net.voltage.csv
  }
}
