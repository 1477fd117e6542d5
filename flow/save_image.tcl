# Layout picture from a DEF, without the supply wires that would hide the cells

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set hidden {}
foreach option {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE_FILE)
