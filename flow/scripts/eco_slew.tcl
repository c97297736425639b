# Slew repair judged by the extracted parasitics (eco.tcl, after repair_design)
#
# repair_design flags a net by the slews that the timer reads, which on a routed database are the extracted
# ones, but it chooses its buffers from the Steiner estimate of the wire. Where the routed wire is slower than
# the estimate, it finds the net, inserts nothing and leaves it over the limit. Release run 3's top base held two
# such nets in the strip: net19631 (place19632, a BUFx8, 57 loads over 38 by 18 um) and net20136 (place20137,
# a BUFx10, 41 loads over 67 by 11 um), read at up to 367.6 ps against 320 ps at SS in sign-off's extraction,
# where the global route's repair, with the same 20% margin, had left them within the limit. The ECO reroutes
# every net, and a third, net18701 (place18702, a BUFx10 with 60 loads), went from 309.5 ps in the base's
# extraction to 335.6 ps at FF in the ECO's (runs/release-3.rst).
#
# So each net with more than max_loads loads whose slowest load reads over the limit less margin percent here
# (the extracted slew for a net that repair_design left alone, the worst over the loaded corners) has its loads
# divided into groups, by halving along the longer side of the group's bounding box until a group holds at most
# max_loads loads and spans at most max_span um on each side. Each group takes a buffer of its own at its
# centre, driven by the net. Nets with fewer loads that are over the limit are listed and left: their slew is
# the wire's, which a split does not shorten. The new nets are timed by the Steiner estimate (the ECO's
# parasitics source) and routed afresh; sign-off's extraction of the result judges them.
# Where no such net exists, as in the partition's ECOs of release runs 2 and 3, nothing is changed.

# The load pins of a dbNet as {name x y} in um, from each pin's shape
proc eco_slew_loads {net units} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  return $loads
}

proc eco_slew_extent {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halving along the longer side; pins on one coordinate keep their order by name, so the groups repeat exactly
proc eco_slew_groups {loads max_loads max_span} {
  lassign [eco_slew_extent $loads] x0 y0 x1 y1
  if {[llength $loads] <= $max_loads && $x1 - $x0 <= $max_span && $y1 - $y0 <= $max_span} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis [lsort -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_slew_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [eco_slew_groups [lrange $sorted $half end] $max_loads $max_span]]
}

# The timer's pin of a database pin name, whose brackets the database keeps escaped
proc eco_slew_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ ""} $name]]
  }
  if {$pin eq "NULL"} {
    error "eco_slew: no timing pin $name"
  }
  return $pin
}

# The worst load slew of each signal net with more than min_loads loads, over every loaded corner, in ps
proc eco_slew_worst {net min_loads} {
  set worst ""
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
  }
  if {$count <= $min_loads} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [eco_slew_pin $pin_name]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      error "eco_slew: no slew on $pin_name ('$slew')"
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Pins over the slew limit, from the timer's own report
proc eco_slew_over {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  return [regexp -all -line -inline {^\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text]
}

proc eco_slew_split {cell max_loads max_span margin prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # The limit of the pin with the least slew slack, from the timer's report, in ps
  utl::teeStringBegin
  report_check_types -max_slew
  set text [utl::teeStringEnd]
  if {![regexp -line {^\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+ \((VIOLATED|MET)\)$} $text -> limit]} {
    error "eco_slew: no slew limit read from the timer's report"
  }
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set over_before [llength [eco_slew_over]]
  # The nets are chosen before any is changed, in name order
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst [eco_slew_worst $net $max_loads]
    if {$worst ne "" && $worst > $threshold} {
      lappend chosen [list [$net getName] $worst]
    }
  }
  set chosen [lsort -index 0 $chosen]
  set added 0
  set index 0
  foreach entry $chosen {
    lassign $entry name worst
    set net [$block findNet $name]
    set loads [eco_slew_loads $net $units]
    set groups [eco_slew_groups $loads $max_loads $max_span]
    foreach group $groups {
      lassign [eco_slew_extent $group] x0 y0 x1 y1
      # Without -buffer_name and -net_name, insert_buffer crashed (makeNewName, a null name)
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [eco_slew_pin [lindex $group 0 0]]] \
        -load_pins [lmap load $group {eco_slew_pin [lindex $load 0]}] \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
    puts [format "eco_slew: %s, worst load %.1f ps, %d loads in %d groups" $name $worst [llength $loads] \
      [llength $groups]]
    incr added [llength $groups]
  }
  set over_after [eco_slew_over]
  foreach line $over_after {
    puts "eco_slew: left over the limit: $line"
  }
  puts [format "eco_slew: limit %.1f ps, threshold %.1f ps; %d nets split, %d buffers inserted; pins over the limit %d before, %d after" \
    $limit $threshold [llength $chosen] $added $over_before [llength $over_after]]
  return $added
}
