# Port-register skew: leaves moved up the tree or delayed until their port registers sit near the mean

# The port budgets count from the port registers' mean clock arrival, clock by clock, so a port register
# far from it
# loses hold or setup margin at its port. A leaf whose port registers come late by more than the limit
# is fed from its parent's input instead, and one that comes early gets a delay cell ahead of it. A move
# that overshoots the other way is undone.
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

proc port_skew_repair {limit delay_master_name rounds} {
  set block [ord::get_db_block]
  set registers [port_registers]
  set delay_master [[ord::get_db] findMaster $delay_master_name]
  set tried {}
  set delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set worst ""
    foreach entry [port_skew_leaves $registers] {
      lassign $entry leaf deviation
      if {[dict exists $tried $leaf] || abs($deviation) <= $limit} {
        continue
      }
      if {$worst eq "" || abs($deviation) > abs([lindex $worst 1])} {
        set worst $entry
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst leaf_name deviation
    set leaf [$block findInst $leaf_name]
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
        dict set tried $leaf_name 1
        continue
      }
      $input disconnect
      $input connect [port_skew_input_net $parent]
    } else {
      set delay [odb::dbInst_create $block $delay_master port_skew_delay$delays]
      set delay_net [odb::dbNet_create $block port_skew_delay${delays}_net]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $old_net
      [$delay findITerm Y] connect $delay_net
      $delay setLocation {*}[$leaf getLocation]
      $delay setPlacementStatus PLACED
      $input disconnect
      $input connect $delay_net
      incr delays
    }
    estimate_parasitics -placement
    set after [lindex [lsearch -exact -inline -index 0 [port_skew_leaves $registers] $leaf_name] 1]
    puts [format "port_skew: %s from %+.1f to %+.1f ps" $leaf_name $deviation $after]
    if {abs($after) >= abs($deviation) || ($deviation > 0 && $after < -$limit)} {
      if {$deviation > 0} {
        $input disconnect
        $input connect $old_net
      } else {
        $input disconnect
        $input connect $old_net
        incr delays -1
        set delay [$block findInst port_skew_delay$delays]
        set delay_net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
      }
      dict set tried $leaf_name 1
    }
  }
  global_connect
  estimate_parasitics -placement
  set worst 0.0
  foreach entry [port_skew_leaves $registers] {
    set worst [expr {max($worst, abs([lindex $entry 1]))}]
  }
  puts [format "port_skew: worst leaf %.1f ps from the port registers' mean" $worst]
}
