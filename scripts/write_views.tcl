# Hand-off views of the final layout at one corner: SPEF and Liberty, and at the
# slow corner the supply netlist and the abstract with the shapes it is mended from

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/spm_cache
write_spef $stem.$corner.spef
read_spef $stem.$corner.spef
write_timing_model -library_name spm_cache_$corner $stem.$corner.lib

if {$corner eq "slow"} {
  write_verilog -include_pwr_gnd $stem.pg.v
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/abstract.lef

  # The abstract covers every layer in use over the whole die. scripts/abstract_lef.py
  # opens the keep-out again and gives the straps of the bump mesh as pins, from these shapes.
  set block [ord::get_db_block]
  proc microns {box} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.3f [expr {double($value) / $scale}]
    }
  }

  set out [open $::env(VIEW_WORK)/abstract_shapes.tsv w]
  puts $out "# Written by scripts/write_views.tcl from [file tail $::env(LAYOUT_DB)] (um)"
  puts $out [join {kind layer net x0 y0 x1 y1} "\t"]
  puts $out [join [list die - - {*}[microns [$block getDieArea]]] "\t"]

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out [join [list keepout [[$box getTechLayer] getName] - {*}[microns $box]] "\t"]
  }

  set mesh_layers {M8 M9}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $mesh_layers} {
          continue
        }
        puts $out [join [list strap [[$box getTechLayer] getName] [$net getName] {*}[microns $box]] "\t"]
      }
    }
  }
  close $out
}
