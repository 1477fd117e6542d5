# Layout picture from a DEF: macros, cell rows, the keep-out and the clock nets

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Every signal and supply wire drawn at this scale is a solid sheet over the
# cells, so only the clock nets keep their routing. The display settings are
# given to save_image itself, because a batch session has no display to set.
set options {}
foreach control {Signal Power Ground Reset} {
  lappend options -display_option [list Nets/$control false]
}
foreach control {Nets/Clock} {
  lappend options -display_option [list $control true]
}
lappend options -display_option [list {Shape Types/Pins} false]

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
