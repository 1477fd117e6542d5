# Signal pins where the replaced release has them

# place_pins in the floorplan script spreads the pins by the netlist, which moves them
# whenever the netlist changes. A drop-in keeps the earlier release's shapes, so each pin
# is put back where its frozen start has it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [open $::env(RELEASE_PINS_DEF)]
set text [read $source]
close $source
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || \
    ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "release pins: $::env(RELEASE_PINS_DEF) has no UNITS line or PINS section"
}

set placed [dict create]
foreach statement [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] || [regexp {USE (POWER|GROUND)} $statement]} {
    continue
  }
  if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
          [string trim $statement] -> layer x0 y0 x1 y1 x y]} {
    error "release pins: pin $name not read"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "release pins: the design has no port $name"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]] \
    -pin_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
  dict set placed $name 1
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "release pins: port [$bterm getName] is not in $::env(RELEASE_PINS_DEF)"
  }
}
puts "release pins: [dict size $placed] pins placed as in $::env(RELEASE_PINS_DEF)"
