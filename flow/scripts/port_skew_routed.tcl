# Port-register skew on global routing: early leaves get a delay cell

# The placement estimate doubles the wire delay of the leaf-level clock nets against the extraction (40 against
# 22 ps on clkbuf_2_2__f_clk_regs in p5), so it ranks the leaves wrongly. On p5 the extraction had the leaves
# of the short nets 15 to 31 ps early, which the placement estimate did not show. Global routing put them
# within 13 ps of the extraction. Late leaves are left alone: on p6 a driver of their own, fed over 79 um
# from the level above, was as late as the old net once routed (58 ps of wire, 35 fF), which global routing
# had not shown.
source [file join [file dirname [info script]] port_skew.tcl]

proc port_skew_routed_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Means of the port registers' arrivals, clock by clock
proc port_skew_routed_means {registers} {
  set sums {}
  set counts {}
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name $clocks]
    set sum [expr {[dict exists $sums $clock] ? [dict get $sums $clock] : 0.0}]
    dict set sums $clock [expr {$sum + [get_property $pin arrival_max_rise]}]
    dict incr counts $clock
  }
  set means {}
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

# Each leaf's mean offset from the given means
proc port_skew_routed_leaves {registers means} {
  set leaves {}
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    set leaf [port_skew_leaf_of $name]
    if {[llength $clocks] != 1 || $leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means [get_name $clocks]]}]
    dict lappend leaves [$leaf getName] $offset
  }
  set deviations {}
  dict for {leaf offsets} $leaves {
    lappend deviations [list $leaf [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  }
  return $deviations
}

proc port_skew_routed_repair {limit delay_master_name rounds} {
  set block [ord::get_db_block]
  set registers [port_registers]
  set delay_master [[ord::get_db] findMaster $delay_master_name]
  set tried {}
  set delays 0

  # Every move is judged against the means before the first one. Against the current means, each delay
  # raised the mean and made the next leaves early, which on p6 gave 34 delay cells and clocked the whole
  # register tree 25 to 30 ps later than the memories.
  global_route
  estimate_parasitics -global_routing
  set means [port_skew_routed_means $registers]
  set worst 0.0
  foreach entry [port_skew_routed_leaves $registers $means] {
    set worst [expr {max($worst, abs([lindex $entry 1]))}]
  }
  puts [format "port_skew_routed: worst leaf %.1f ps from the port registers' mean before" $worst]

  for {set round 0} {$round < $rounds} {incr round} {
    set deviations [port_skew_routed_leaves $registers $means]
    set worst ""
    foreach entry $deviations {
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
    set old_net [[$leaf findITerm A] getNet]

    if {$deviation > 0} {
      puts [format "port_skew_routed: %s left at %+.1f ps" $leaf_name $deviation]
      dict set tried $leaf_name 1
      continue
    }

    global_route -start_incremental
    set delay [odb::dbInst_create $block $delay_master port_skew_routed_delay$delays]
    set delay_net [odb::dbNet_create $block port_skew_routed_delay${delays}_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $old_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$leaf getLocation]
    $delay setPlacementStatus PLACED
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $delay_net
    port_skew_routed_update

    set after [lindex [lsearch -exact -inline -index 0 [port_skew_routed_leaves $registers $means] $leaf_name] 1]
    puts [format "port_skew_routed: %s from %+.1f to %+.1f ps" $leaf_name $deviation $after]
    if {abs($after) >= abs($deviation)} {
      global_route -start_incremental
      $input disconnect
      $input connect $old_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      port_skew_routed_update
      dict set tried $leaf_name 1
    } else {
      incr delays
    }
  }

  global_connect
  set worst 0.0
  foreach entry [port_skew_leaves $registers] {
    set worst [expr {max($worst, abs([lindex $entry 1]))}]
  }
  puts [format "port_skew_routed: %d delay cells added, worst leaf %.1f ps from the port registers' mean" $delays $worst]
}
