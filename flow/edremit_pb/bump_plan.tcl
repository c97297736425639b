# Micro-bump plan of the top, shared by the power grid and the bump file

# Bump columns are 25 um apart and alternate between the rails, so each rail has a column every 50 um.
# Every M9 strap lies under one column and carries only that column's rail, and a 16 um pad never
# reaches a strap of the other rail.
set ::top_bump_pitch 50.0
set ::top_bump_first {VDD 25.0 VSS 50.0}
set ::top_bump_pad 16.0

# The strip draws most of the power, and its register files along the south edge draw most of the
# strip's. So the strip gets two rows that both rails share: one through the middle of the register
# files and one in the middle of the logic above them. Over the partitions the rows are 25 um apart and
# alternate between the rails, as the partitions' load is spread evenly.
set ::top_bump_row_pitch 25.0

proc top_bump_columns {net_name} {
  set block [ord::get_db_block]
  set width [top_um [[$block getDieArea] xMax]]
  set columns {}
  for {set x [dict get $::top_bump_first $net_name]} {$x + $::top_bump_pad / 2 < $width} \
    {set x [expr {$x + $::top_bump_pitch}]} {
    lappend columns $x
  }
  return $columns
}

proc top_bump_rows {net_name} {
  set block [ord::get_db_block]
  set height [top_um [[$block getDieArea] yMax]]
  set strip_low [top_um [[$block getCoreArea] yMin]]
  set strip_high [top_um [[[$block findInst u_part0] getBBox] yMin]]

  set regfile_low $strip_high
  set regfile_high $strip_low
  foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set regfile_low [expr {min($regfile_low, [top_um [$box yMin]])}]
      set regfile_high [expr {max($regfile_high, [top_um [$box yMax]])}]
    }
  }
  if {$regfile_high <= $regfile_low} {
    utl::error FLW 970 "bumps: no register file in the strip"
  }
  set regfile_row [expr {($regfile_low + $regfile_high) / 2}]
  set logic_row [expr {($regfile_high + $strip_high) / 2}]
  set rows [list $regfile_row $logic_row]

  # Rows above the strip alternate between the rails, VSS first
  set y [expr {$logic_row + $::top_bump_row_pitch}]
  set turn VSS
  while {$y + $::top_bump_pad / 2 < $height} {
    if {$turn eq $net_name} {
      lappend rows $y
    }
    set turn [expr {$turn eq "VSS" ? "VDD" : "VSS"}]
    set y [expr {$y + $::top_bump_row_pitch}]
  }
  return $rows
}
