# Static IR drop fed at the bump points, with a flat activity in place of a workload

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_LVT_TT_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_TT_nldm_*.lib* \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, so the extraction rules' values stand in
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_power_activity -input -activity $::env(ACTIVITY)
set_power_activity -global -activity $::env(ACTIVITY)
report_power

# Sign-off counts each SRAM with a fixed power on top of its Liberty power
set extra_mw {fakeram_256x128 3.0 fakeregfile_64x64 0.8}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $extra_mw $master]} {
    continue
  }
  sta::redirect_string_begin
  report_power -instances [get_cells [$inst getName]]
  set table [sta::redirect_string_end]
  set last_line [lindex [split [string trim $table] \n] end]
  set liberty_w [lindex $last_line end-1]
  set total_w [expr {$liberty_w + [dict get $extra_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $total_w
  puts "[$inst getName]: [format %.2f [expr {$total_w * 1e3}]] mW"
}

# Bump points from the sign-off list, one source file per rail. BUMP_SHIFT moves the bump array
# in x and y, and bumps that leave the die are dropped. A point stays on a strap of its own net
# only if BUMP_SHIFT is a whole number of M9 pair pitches (12.5 um), as 25 um is.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set text [read [open $::env(SOURCES)]]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  regexp "$net = \\\[(.*?)\\n\\\]" $text -> points
  set file [open $net.vsrc w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [expr {$x + $::env(BUMP_SHIFT)}]
    set y [expr {$y + $::env(BUMP_SHIFT)}]
    if {$x > $width - 4 || $y > $height - 4} {
      continue
    }
    puts $file "$x, $y, 0.1, $volts"
  }
  close $file
  analyze_power_grid -net $net -vsrc $net.vsrc -voltage_file $net.voltage.csv
}
