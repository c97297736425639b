# Bank placement, two columns of five flush with the west and east core edges

# Bank k holds symbol k of every codeword. Data banks 0 to 3 stand in the west column and 4 to 7 in the
# east column, and each column has one check bank in its middle, so every bank is at most two banks
# from a check bank. The pins are on the macro's left edge: the west column is mirrored (MY) so that
# both columns face the logic column between them. The stack ends at the core's top edge, which leaves
# the south band for the port registers. Banks in a column stand PART_BANK_GAP apart: abutted, the wire
# from each bank's lowest pin (rd_out[0], 0.048 um above its edge) broke M4 spacing to the bank below.
set columns {
  west {MY {0 1 8 2 3}}
  east {R0 {4 5 9 6 7}}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
    utl::error FLW 910 "macros: [$inst getName] names no bank number"
  }
  if {[dict exists $banks $index]} {
    utl::error FLW 911 "macros: bank $index is both [dict get $banks $index] and [$inst getName]"
  }
  dict set banks $index [$inst getName]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9}} {
  utl::error FLW 912 "macros: expected banks 0 to 9, found [lsort -integer [dict keys $banks]]"
}

set bank_master [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_gap $::env(PART_BANK_GAP)
set stack_bottom [expr {double([$core yMax]) / $dbu - 5 * $bank_height - 4 * $bank_gap}]

dict for {side column} $columns {
  lassign $column orientation order
  if {$side eq "west"} {
    set x [expr {double([$core xMin]) / $dbu}]
  } else {
    set x [expr {double([$core xMax]) / $dbu - $bank_width}]
  }
  foreach index $order row {0 1 2 3 4} {
    set y [expr {$stack_bottom + $row * ($bank_height + $bank_gap)}]
    place_macro -macro_name [dict get $banks $index] -location [list $x $y] -orientation $orientation
  }
}
