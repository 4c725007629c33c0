# DIE FROM THE SLICE OUTLINE
# Eight slices in two rows of four about a horizontal spine. The core is the
# slice array itself, so the outer slices sit flush with the core edges and no
# short row is left outside them.
set slice [[ord::get_db] findMaster acc_slice]
if {$slice == "NULL"} {
  utl::error FLW 901 "No LEF view of acc_slice is loaded."
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set channel 10.0                ;# between slice columns
set spine $::env(SPINE_HEIGHT)  ;# between the slice rows, in um
set margin [expr {16 * $row_height}]   ;# die edge to core, room for the edge pins

set core_width [expr {ceil((4 * $slice_width + 3 * $channel) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + $spine) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 902 [format "Slice %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

# REPAIR SETTINGS
source $::env(LAYOUT_PARTS_TCL)
