# Placement: legal, and every cell that repair added on the supply nets

set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 954 "check_place: $violations placement violations"
}

global_connect
source [file join [file dirname [info script]] check_supply.tcl]
