# Taps by the kit's rule, and one more in every row piece that it leaves bare

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows beside macros, such as those of the channels between bank pairs, may get no tap
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach tap [dict get $tapped [$box yMin]] {
      lassign $tap x0 x1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  if {$sites * $site_width < [$tap_master getWidth]} {
    continue
  }
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  if {$x + [$tap_master getWidth] > [$box xMax]} {
    set x [expr {[$box xMax] - [$tap_master getWidth]}]
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "tapcell: $added taps added in rows the kit's rule left bare"
