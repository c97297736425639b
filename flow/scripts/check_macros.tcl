# Macro placement: every macro placed, fixed, inside the core, on the manufacturing grid and clear of the others

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}

if {[llength $faults]} {
  utl::error FLW 950 "check_macros: [join $faults {; }]"
}
puts "check_macros: [llength $macros] macros placed legally"
