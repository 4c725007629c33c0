# OUTLINE FROM THE SYNTHESIZED AREA
# Core area = (cells after the scan swap + macros) / utilization, at the
# planned aspect of 128.2 by 75.1 um, which puts eight slices, their
# channels and the spine at 2.5:1. The core is never narrower than the four
# macro pairs and the channel between the halves.
set utilization 0.54
set aspect [expr {128.2 / 75.1}]
set margin 2.16                     ;# die to core: 8 rows, 40 sites
set macro_pair_width [expr {2 * 8.36 + 10.0}]
set center_channel 14.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(.*)$} [$master getName] -> vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set least_width [expr {4 * $macro_pair_width + $center_channel}]
if {$width < $least_width} {
  set width $least_width
}
set height [expr {$core_area / $width}]

# Width on a grid of sites and M5 tracks, height on pairs of rows.
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.54) * 0.54}]

set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "outline: cells %.1f um2 (flops as scan flops), macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# REPAIR SETTINGS
source $::env(LAYOUT_PARTS_TCL)
