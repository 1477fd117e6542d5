# Hand-off views of the final layout at one corner: SPEF and Liberty, and the LEF abstract once

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set stem $::env(VIEW_DIR)/spm_cache
write_spef $stem.$::env(VIEW_CORNER).spef
read_spef $stem.$::env(VIEW_CORNER).spef
write_timing_model -library_name spm_cache_$::env(VIEW_CORNER) $stem.$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
