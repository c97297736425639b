# Last branch buffers of the tree beside their leaves

# The tree builder puts its last branch buffers at the centres of its regions. In release run 1 the branch
# buffer over the partition's south port band stood at y = 52 um with eight of its twelve leaves below
# y = 17 um, and those leaves came 50 to 65 ps after the port registers' mean. Moved alone to the median of
# its leaves (p9d), it left the four northern leaves 60 ps of wire away at FF. So a branch whose leaves
# spread wider than the given span is split in two by position, and each half gets a buffer of its own at
# its median, fed from the same net.

proc branch_place_median {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Two groups by position, seeded with the two leaves farthest apart
proc branch_place_split {leaves} {
  set seed_a ""
  set seed_b ""
  set farthest -1
  foreach a $leaves {
    foreach b $leaves {
      set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$distance > $farthest} {
        set farthest $distance
        set seed_a [lrange $a 1 2]
        set seed_b [lrange $b 1 2]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set group_a {}
    set group_b {}
    foreach leaf $leaves {
      lassign $leaf name x y
      set to_a [expr {abs($x - [lindex $seed_a 0]) + abs($y - [lindex $seed_a 1])}]
      set to_b [expr {abs($x - [lindex $seed_b 0]) + abs($y - [lindex $seed_b 1])}]
      if {$to_a <= $to_b} {
        lappend group_a $leaf
      } else {
        lappend group_b $leaf
      }
    }
    set seed_a [branch_place_median [lmap leaf $group_a {lrange $leaf 1 2}]]
    set seed_b [branch_place_median [lmap leaf $group_b {lrange $leaf 1 2}]]
  }
  return [list $group_a $group_b]
}

proc branch_place_repair {min_move split_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set leaves {}
    set leaves_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match clkbuf_leaf_* [$load getName]]} {
        set leaves_only 0
        break
      }
      lassign [$load getLocation] x y
      lappend leaves [list [$load getName] $x $y]
    }
    if {!$leaves_only || [llength $leaves] < 2} {
      continue
    }

    # Split a wide branch
    set xs [lmap leaf $leaves {lindex $leaf 1}]
    set ys [lmap leaf $leaves {lindex $leaf 2}]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    set groups [list $leaves]
    if {$span > $split_span && [llength $leaves] >= 4} {
      set groups [branch_place_split $leaves]
      if {[llength [lindex $groups 0]] < 2 || [llength [lindex $groups 1]] < 2} {
        set groups [list $leaves]
      }
    }
    if {[llength $groups] == 2} {
      set input_net [[$inst findITerm A] getNet]
      set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_branch_$added]
      set branch_net [odb::dbNet_create $block clknet_branch_$added]
      $branch_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $branch_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $branch_net
      foreach leaf [lindex $groups 1] {
        [[$block findInst [lindex $leaf 0]] findITerm A] connect $branch_net
      }
      lassign [branch_place_median [lmap leaf [lindex $groups 1] {lrange $leaf 1 2}]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "branch_place: %s split, %d of its %d leaves (%.1f um span) on %s" [$inst getName] \
        [llength [lindex $groups 1]] [llength $leaves] $span [$buffer getName]]
      incr added
    }

    # The first group stays on the branch buffer, at its median
    lassign [branch_place_median [lmap leaf [lindex $groups 0] {lrange $leaf 1 2}]] x y
    lassign [$inst getLocation] old_x old_y
    set microns [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $units}]
    if {$microns < $min_move} {
      continue
    }
    $inst setLocation $x $y
    puts [format "branch_place: %s moved %.1f um to the median of %d leaves" [$inst getName] $microns \
      [llength [lindex $groups 0]]]
    incr moved
  }
  if {$added > 0} {
    global_connect
  }
  puts "branch_place: $moved branch buffers moved, $added added"
}
