# Slew repair judged by the extracted parasitics (eco.tcl, after repair_design)
#
# repair_design flags a net by the slews that the timer reads, which on a routed database are the extracted
# ones, but it chooses its buffers from the Steiner estimate of the wire. Where the routed wire is slower than
# the estimate, it finds the net, inserts nothing and leaves it over the limit. Release run 3's top base held two
# such nets in the strip: net19631 (place19632, a BUFx8, 57 loads over 38 by 18 um) and net20136 (place20137,
# a BUFx10, 41 loads over 67 by 11 um), read at up to 367.6 ps against 320 ps at SS in sign-off's extraction,
# where the global route's repair, with the same 20% margin, had left them within the limit.
#
# Each net that still has a pin over its slew limit here has its loads divided into groups, by halving along
# the longer side of the group's bounding box until a group holds at most max_loads loads and spans at most
# max_span um on each side. Each group takes a buffer of its own at its centre, driven by the net. A net whose
# loads form one group is left alone and reported. The new nets are timed by the Steiner estimate (the eco's
# parasitics source) and the changed nets are routed afresh; sign-off's extraction of the result judges them.
# Where no pin is over the limit, as in the partition's ECOs of release runs 2 and 3, nothing is changed.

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

# Nets with a pin over the slew limit at any corner, by the timer's present parasitics, in name order
proc eco_slew_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {[llength $net] == 0} {
      error "eco_slew: no net on $pin_name"
    }
    dict lappend nets [get_full_name $net] $pin_name
  }
  set pins [llength [regexp -all -line -inline {\(VIOLATED\)} $text]]
  set read [expr {[dict size $nets] == 0 ? 0 : [llength [concat {*}[dict values $nets]]]}]
  if {$read != $pins} {
    error "eco_slew: $pins pins over the slew limit, $read read from the report"
  }
  return [lsort -stride 2 -index 0 $nets]
}

proc eco_slew_split {cell max_loads max_span prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [eco_slew_nets]
  set added 0
  set index 0
  dict for {name pins} $nets {
    set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
    if {$net eq "NULL"} {
      error "eco_slew: no net $name"
    }
    set loads [eco_slew_loads $net $units]
    set groups [eco_slew_groups $loads $max_loads $max_span]
    if {[llength $groups] < 2} {
      puts [format "eco_slew: %s, %d pins over the limit, %d loads in one group: not split" $name \
        [llength $pins] [llength $loads]]
      continue
    }
    foreach group $groups {
      lassign [eco_slew_extent $group] x0 y0 x1 y1
      insert_buffer -buffer_cell $cell -net [get_nets $name] \
        -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
    puts [format "eco_slew: %s, %d pins over the limit, %d loads in %d groups" $name [llength $pins] \
      [llength $loads] [llength $groups]]
    incr added [llength $groups]
  }
  set left [dict size [eco_slew_nets]]
  puts "eco_slew: [dict size $nets] nets over the slew limit, $added buffers inserted, $left nets over it after"
  return $added
}
