# Supply: every supply pin on its net, and each supply net one grid that reaches the block's pins

set block [ord::get_db_block]

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  utl::error FLW 951 "check_supply: [llength $open] supply pins on no net, first [lrange $open 0 4]"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![check_power_grid -net [$net getName]]} {
      utl::error FLW 952 "check_supply: the [$net getName] grid is not connected (check_power_grid)"
    }
  }
}
puts "check_supply: every supply pin is connected and each grid is whole"
