# Port-register skew: leaves moved up the tree or delayed until their port registers sit near the mean

# The port budgets count from the port registers' mean clock arrival, clock by clock, so a port register
# far from it
# loses hold or setup margin at its port. A leaf whose port registers come late by more than the limit
# is fed from its parent's input instead, and one that comes early gets a delay cell ahead of it. A move
# that leaves a leaf further from the mean is undone, and that leaf is left as it is. One that overshoots
# but lands closer is kept, so a late leaf moved up can be delayed in a later round.
source [file join [file dirname [info script]] port_registers.tcl]

proc port_skew_leaf_of {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_skew_leaves {registers} {
  set sums {}
  set counts {}
  set leaves {}
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name $clocks]
    set arrival [get_property $pin arrival_max_rise]
    dict incr counts $clock
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $arrival : $arrival}]
    set leaf [port_skew_leaf_of $name]
    if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict lappend leaves [$leaf getName] [list $clock $arrival]
    }
  }
  set deviations {}
  foreach {leaf entries} $leaves {
    set leaf_sum 0.0
    foreach entry $entries {
      lassign $entry clock arrival
      set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
      set leaf_sum [expr {$leaf_sum + $arrival - $mean}]
    }
    lappend deviations [list $leaf [expr {$leaf_sum / [llength $entries]}]]
  }
  return $deviations
}

proc port_skew_input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc port_skew_move {leaf deviation delay_master name} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set old_net [$input getNet]
  if {$deviation > 0} {
    set parent NULL
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      return ""
    }
    $input disconnect
    $input connect [port_skew_input_net $parent]
    return [list promote $old_net]
  }
  set delay [odb::dbInst_create $block $delay_master $name]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $old_net
  [$delay findITerm Y] connect $delay_net
  $delay setLocation {*}[$leaf getLocation]
  $delay setPlacementStatus PLACED
  $input disconnect
  $input connect $delay_net
  return [list delay $old_net $delay]
}

proc port_skew_undo {leaf move} {
  set input [$leaf findITerm A]
  lassign $move kind old_net delay
  $input disconnect
  $input connect $old_net
  if {$kind eq "delay"} {
    set delay_net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
}

# Each round moves every leaf that is out of the limit, one step, and undoes the moves that made it worse.
proc port_skew_repair {limit delay_master_name rounds} {
  set block [ord::get_db_block]
  set registers [port_registers]
  set delay_master [[ord::get_db] findMaster $delay_master_name]
  set frozen {}
  set delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set moves {}
    foreach entry [port_skew_leaves $registers] {
      lassign $entry leaf_name deviation
      if {[dict exists $frozen $leaf_name] || abs($deviation) <= $limit} {
        continue
      }
      set leaf [$block findInst $leaf_name]
      set move [port_skew_move $leaf $deviation $delay_master port_skew_delay$delays]
      if {$move eq ""} {
        dict set frozen $leaf_name 1
        continue
      }
      if {[lindex $move 0] eq "delay"} {
        incr delays
      }
      dict set moves $leaf_name [list $deviation $move]
    }
    if {[dict size $moves] == 0} {
      break
    }
    global_connect
    estimate_parasitics -placement
    set after {}
    foreach entry [port_skew_leaves $registers] {
      dict set after {*}$entry
    }
    set kept 0
    dict for {leaf_name entry} $moves {
      lassign $entry deviation move
      set now [dict get $after $leaf_name]
      if {abs($now) >= abs($deviation)} {
        port_skew_undo [$block findInst $leaf_name] $move
        dict set frozen $leaf_name 1
      } else {
        incr kept
      }
    }
    puts [format "port_skew: round %d, %d leaves moved, %d kept" $round [dict size $moves] $kept]
  }
  global_connect
  estimate_parasitics -placement
  set worst 0.0
  foreach entry [port_skew_leaves $registers] {
    set worst [expr {max($worst, abs([lindex $entry 1]))}]
  }
  puts [format "port_skew: worst leaf %.1f ps from the port registers' mean" $worst]
}
