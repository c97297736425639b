# Threshold flavours that the ECO stages may use but the source database does not hold
# A routed database holds only the LEF libraries of the flavours its flow loaded (ASAP7_USE_VT). With a longer
# list in the ECO's variant, the platform's LEF of each further flavour is read into the database here, so that
# its masters can be found and written; read_liberty.tcl has read their timing from the same list.
proc eco_read_flavour_lefs {} {
  set db [ord::get_db]
  set held {}
  foreach lib [$db getLibs] {
    lappend held [$lib getName]
  }
  set lefs [list $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  foreach lef $lefs {
    set name [file rootname [file tail $lef]]
    if {$name in $held} {
      continue
    }
    if {![regexp {asap7sc7p5t_28_[A-Z]+_1x} $name]} {
      continue
    }
    read_lef -library $lef
    puts "eco_flavours: $name read into the database"
  }
}
eco_read_flavour_lefs
