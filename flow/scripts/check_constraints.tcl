# Constraints: no unconstrained endpoint, unclocked register, missing port delay or loop

if {![check_setup -verbose]} {
  utl::error FLW 953 "check_constraints: check_setup found the faults listed above"
}
puts "check_constraints: check_setup is clean"
