# Macro placement: the partitions in a row above the strip, the register files in the strip in data-flow order

# Every partition has the same orientation (R0), so all four see their south-edge pins from the strip
# and the descriptor bus passes from one to the next at the same height.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

set origins [top_partition_origins [top_um [$core xMin]] [top_um [$core yMin]]]
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pb_partition"} {
    utl::error FLW 964 "macros: no partition instance u_part$index"
  }
  place_macro -macro_name u_part$index -location [lindex $origins $index] -orientation R0
}

set roles [top_regfiles]
foreach placement [top_regfile_plan] {
  lassign $placement role x y orientation
  place_macro -macro_name [[dict get $roles $role] getName] -location [list $x $y] -orientation $orientation
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr count
  }
}
if {$count != 4 + [dict size $roles]} {
  utl::error FLW 965 "macros: $count macros in the netlist, [expr {4 + [dict size $roles]}] placed"
}
puts "macros: 4 partitions and [dict size $roles] register files placed, the register file row ends at\
  [format %.3f [top_regfile_row_end]] um"
