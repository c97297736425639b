# Top power grid: M1 and M2 rails, M5 and M6 straps over the strip, M7 straps over everything, joining each
# partition's M6 supply pins, and M8 and M9 above, up to the micro-bumps of bump_plan.tcl

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] bump_plan.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [top_um [$core xMin]]
set core_y [top_um [$core yMin]]

# M6 straps take the width, spacing and pitch of the partition's M6 supply pins and line up with them
# across the row, so the descriptor pins, which keep off the partition's straps, keep off the top's too.
proc top_pin_rows {master net} {
  set rows {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend rows [list [top_um [$box yMin]] [top_um [$box yMax]]]
      }
    }
  }
  if {[llength $rows] < 2} {
    utl::error FLW 967 "pdn: pb_partition has fewer than two $net straps on M6"
  }
  return [lsort -real -index 0 $rows]
}
set master [top_partition_master]
set power_rows [top_pin_rows $master VDD]
set ground_rows [top_pin_rows $master VSS]
if {[lindex $power_rows 0 0] < [lindex $ground_rows 0 0]} {
  set m6_first POWER
  set first_rows $power_rows
  set second_rows $ground_rows
} else {
  set m6_first GROUND
  set first_rows $ground_rows
  set second_rows $power_rows
}
lassign [lindex $first_rows 0] first_low first_high
set m6_width [expr {$first_high - $first_low}]
set m6_pitch [expr {[lindex $first_rows 1 0] - $first_low}]
set m6_spacing [expr {[lindex $second_rows 0 0] - $first_high}]
set part_y [top_um [[[$block findInst u_part0] getBBox] yMin]]
set m6_offset [expr {fmod($part_y + $first_low - $core_y, $m6_pitch)}]

lassign [top_m5_straps] m5_width m5_spacing m5_pitch m5_offset

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
  -starts_with $m6_first
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signal, so they take straps of the layers' greatest width (2 um). M8 pairs repeat
# every 10 um, which keeps each M7 strap's run to M8 within 5 um. Each bump column gets a group of M9
# straps of its own rail, all under its pad.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 4.0 -starts_with GROUND
set m9_width 2.0
# pdngen builds only the outer two of these, with no message (v14's floorplan), and the bump file and the IR
# estimate of runs/top-ir-1.rst follow the grid as built.
set m9_group {-3.5 0.0 3.5}
set m9_spacing [expr {[lindex [top_bump_columns VSS] 0] - [lindex [top_bump_columns VDD] 0] - $m9_width}]
foreach shift $m9_group {
  set offset [expr {[lindex [top_bump_columns VDD] 0] + $shift - $core_x}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $::top_bump_pitch \
    -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 at the default pitch break the cut spacing rules, so the arrays are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# East descriptor column: its rows get an M5 pair of their own when the core pattern misses them.
set east_x [top_um [[[$block findInst u_part3] getBBox] xMax]]
set east_low [expr {$east_x + $::env(MACRO_ROWS_HALO_X)}]
set east_high [top_um [$core xMax]]
set pair [expr {2 * $m5_width + $m5_spacing}]
set first [expr {$core_x + $m5_offset + $m5_pitch * ceil(($east_low - $core_x - $m5_offset) / $m5_pitch)}]
if {$first + $pair > $east_high} {
  set offset [expr {($east_low + $east_high - $pair) / 2 - $core_x}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [format %.3f $offset] -number_of_straps 1
}

# Partitions: the core grid's M7 straps drop onto their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pb_partition -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Register files: the rails are on M4 across the macro. Each file draws about 6.5 mW on 8.4 um of width,
# so it gets five M5 pairs and three M7 pairs of its own, which replace the core grid's over it. The M5
# pairs keep 1.1 um or more from both edges, clear of the pins whichever way the file faces.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.5 -number_of_straps 5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.576 -pitch 2.7 -offset 0.8
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.078
