# Rows above the strip: routing only in the channels and over the partitions

# The channels carry the descriptor bus from one partition to the next and the supply straps, and the
# margin above the partitions only the supply straps, so the short rows that tapcell left there are
# removed with their taps. A row piece there would also have no M5 strap of its own to connect its rails.
set block [ord::get_db_block]
set core [$block getCoreArea]

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pb_partition"} {
    set box [$inst getBBox]
    lappend parts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set parts [lsort -integer -index 0 $parts]
if {[llength $parts] != 4} {
  utl::error FLW 966 "rows: [llength $parts] partitions placed, expected 4"
}
lassign [lindex $parts 0] west_x_min west_x_max part_y_min part_y_max
lassign [lindex $parts 3] east_x_min east_x_max

# Channels, and the margin above the partitions up to the top of the core
set keep_out {}
for {set index 0} {$index < 3} {incr index} {
  lappend keep_out [list [lindex $parts $index 1] [lindex $parts [expr {$index + 1}] 0] $part_y_min [$core yMax]]
}
lappend keep_out [list $west_x_min $east_x_max $part_y_max [$core yMax]]

proc top_overlaps {box areas} {
  foreach area $areas {
    lassign $area x_min x_max y_min y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      return 1
    }
  }
  return 0
}

set rows 0
foreach row [$block getRows] {
  if {[top_overlaps [$row getBBox] $keep_out]} {
    odb::dbRow_destroy $row
    incr rows
  }
}

# Taps and end caps go with their rows: a row that crossed the whole core above the partitions also
# leaves its end caps at the core's edges.
set remaining [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set on_row 0
  foreach row $remaining {
    lassign $row x_min x_max y_min y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] == $y_min} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "rows: $rows rows and $taps taps removed from the channels and the margin above the partitions"
