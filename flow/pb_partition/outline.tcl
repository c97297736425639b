# Partition outline from the synthesized area

# The core is as tall as the south band and a column of five banks, rounded up to 2.16 um, which is a whole
# number of rows (0.27 um) and of M4 tracks (0.048 um), so that banks flush with the top edge sit on track.
# The width then gives the target utilization, counted as cell and macro area over core area, with every
# flop already at its scan size.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set grid 2.16
set site_width 0.054

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set bank_height 0.0
set bank_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank_height [expr {max($bank_height, double([$master getHeight]) / $dbu)}]
    set bank_width [expr {max($bank_width, double([$master getWidth]) / $dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$macro_area == 0.0} {
  utl::error FLW 900 "outline: the netlist holds no bank macro"
}

set utilization [expr {$::env(PART_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height [expr {$grid * ceil(($::env(PART_SOUTH_BAND) + 5 * $bank_height + 4 * $::env(PART_BANK_GAP)) / $grid)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]

# The east column's pin edge moves with the width. Widen by whole sites until no M5 strap pair comes
# within 0.3 um of it, so that the straps drop onto the bank rails and leave the pins alone.
lassign $::env(PART_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set pair_low [expr {$strap_offset - $strap_width / 2 - 0.3}]
set pair_high [expr {$strap_offset + 1.5 * $strap_width + $strap_spacing + 0.3}]
while 1 {
  set phase [expr {fmod($core_width - $bank_width, $strap_pitch)}]
  if {$phase < $pair_low || $phase > $pair_high} {
    break
  }
  set core_width [expr {$core_width + $site_width}]
}
set margin $::env(PART_MARGIN)

set x1 [format %.3f [expr {$margin + $core_width}]]
set y1 [format %.3f [expr {$margin + $core_height}]]
set ::env(CORE_AREA) "$margin $margin $x1 $y1"
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

puts "outline: cells [format %.1f $cell_area] um2, scan flops add [format %.1f $scan_area], banks [format %.1f $macro_area]"
puts "outline: core [format %.1f $core_area] um2 at $::env(PART_UTILIZATION)%, height [format %.2f $core_height] um\
  (band $::env(PART_SOUTH_BAND) + 5 x $bank_height, up to $grid), width [format %.3f $core_width] um"
puts "outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
