# After the tree: branches for the partitions and the descriptor columns, then the shared repair steps

# The builder's tree hangs on one buffer beside the clock port, and the branches on another, each
# running on repeaters to its region. The four partition clk pins sit on a small H-tree (a root between
# the middle two pins, a driver for each arm, a buffer between each outer pair, one under each pin), and each descriptor column
# on a binary tree along its height. The partitions' registers, behind the insertion delay in their
# views, come latest, so the columns, each clock gate's registers and the ungated registers are padded
# with delay cells at their start until all are clocked together.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::top_clock_buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BRANCH_BUFFER)]
set ::top_clock_delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BRANCH_DELAY)]

proc top_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Repeaters at equal steps from one point to another, the last one at the far point
proc top_clock_repeaters {name from to input_net} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::env(TOP_CLOCK_REPEATER_STEP))))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [top_clock_buffer ${name}_repeater$index $::top_clock_buffer_master $x $y $net]
  }
  return $net
}

# Binary tree along a column: a buffer at the middle of each span, the registers on the leaves
proc top_clock_column {name iterms x y0 y1 levels input_net} {
  set middle [expr {($y0 + $y1) / 2}]
  set net [top_clock_buffer $name $::top_clock_buffer_master $x $middle $input_net]
  if {$levels == 0} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    return
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set south {}
  set north {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    if {$iy / double($units) < $middle} {
      lappend south $iterm
    } else {
      lappend north $iterm
    }
  }
  top_clock_column ${name}_0 $south $x $y0 $middle [expr {$levels - 1}] $net
  top_clock_column ${name}_1 $north $x $middle $y1 [expr {$levels - 1}] $net
}

proc top_um_xy {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

set clock_port [$block findBTerm clk]
set clock_port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $units}]
set port_y [expr {double($port_y) / $units + 1}]
set tree_loads [$clock_port_net getITerms]
set tree_net [top_clock_buffer clk_strip $::top_clock_buffer_master $port_x $port_y $clock_port_net]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $tree_net
}
set branch_net [top_clock_buffer clk_branch $::top_clock_buffer_master $port_x $port_y $clock_port_net]

# Partitions
set pins [lsort -real -index 1 [lmap iterm $::partition_clock_pins {concat $iterm [top_um_xy $iterm]}]]
set pin_y [lindex $pins 0 2]
set root_x [expr {([lindex $pins 1 1] + [lindex $pins 2 1]) / 2}]
set root_net [top_clock_repeaters clk_partition [list $port_x $port_y] [list $root_x [expr {$pin_y - 8}]] \
  $branch_net]
for {set side 0} {$side < 2} {incr side} {
  set west [lindex $pins [expr {2 * $side}]]
  set east [lindex $pins [expr {2 * $side + 1}]]
  # Each arm gets its own driver beside the root. With one buffer driving both 90 um arms, v14's global
  # route gave the fork 78.9 fF and a 322 ps edge at clk_partition_pair0.
  set pair_x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
  set arm_net [top_clock_buffer clk_partition_arm$side $::top_clock_buffer_master \
    [expr {$root_x + ($pair_x > $root_x ? 2 : -2)}] [expr {$pin_y - 8}] $root_net]
  set pair_net [top_clock_buffer clk_partition_pair$side $::top_clock_buffer_master \
    $pair_x [expr {$pin_y - 6}] $arm_net]
  foreach pin [list $west $east] {
    lassign $pin iterm x y
    [lindex $pin 0] connect [top_clock_buffer clk_partition_[[$iterm getInst] getName] \
      $::top_clock_buffer_master $x [expr {$pin_y - 3}] $pair_net]
  }
}

# Descriptor columns
set column_levels $::env(TOP_CLOCK_COLUMN_LEVELS)
foreach side {west east} {
  set iterms [dict get $::column_clock_pins $side]
  set xs [lmap iterm $iterms {lindex [top_um_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [top_um_xy $iterm] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set column_net [top_clock_repeaters clk_column_$side [list $port_x $port_y] \
    [list $x [expr {($y0 + $y1) / 2}]] $branch_net]
  top_clock_column clk_column_${side}_tree $iterms $x $y0 $y1 $column_levels $column_net
}
global_connect

# Padding at the slow corner, each branch's mean arrival up to the latest one's
set latency_file [open $::env(PART_VIEWS)/pb_partition_slow.latency]
set partition_insertion [string trim [read $latency_file]]
close $latency_file

proc top_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The builder balances the clock gates against the ungated registers, but the gates' own trees come on
# top, so each gate's registers and the ungated ones are padded apart.
proc top_clock_gate {iterm} {
  while {true} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

proc top_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [regexp {^u_desc_(west|east)[./]} [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
    continue
  }
  set gate [top_clock_gate [$inst findITerm CLK]]
  dict lappend groups [expr {$gate eq "" ? $::env(TOP_CLOCK_REGISTER_ROOT) : $gate}] $pin
}
if {![dict exists $groups $::env(TOP_CLOCK_REGISTER_ROOT)]} {
  error "post_cts: no ungated registers below $::env(TOP_CLOCK_REGISTER_ROOT)"
}

set branches [list \
  partition clk_partition_repeater1 \
    [lmap iterm $::partition_clock_pins {get_pins [[$iterm getInst] getName]/clk}] $partition_insertion \
  column_west clk_column_west_repeater1 \
    [lmap iterm [dict get $::column_clock_pins west] {get_pins [[$iterm getInst] getName]/CLK}] 0 \
  column_east clk_column_east_repeater1 \
    [lmap iterm [dict get $::column_clock_pins east] {get_pins [[$iterm getInst] getName]/CLK}] 0]
set index 0
foreach {start pins} $groups {
  lappend branches group$index $start $pins 0
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0
foreach {branch start pins insertion} $branches {
  set arrival [expr {[top_mean_arrival $pins] + $insertion}]
  puts [format "post_cts: %s (%s, %d pins) clocked at %.1f ps" $branch $start [llength $pins] $arrival]
  set target [expr {max($target, $arrival)}]
}
# One delay cell a branch first, to learn each branch's step, then as many as the margin takes, rounded
# down, and then the last one rounded. A branch that overshoots by more than half a cell loses its last
# cell again.
set starts {}
set steps {}
set cells {}
foreach {branch start_name pins insertion} $branches {
  dict set starts $branch [$block findInst $start_name]
  dict set cells $branch {}
}
for {set round 0} {$round < 8} {incr round} {
  set changed {}
  foreach {branch start_name pins insertion} $branches {
    set before [expr {[top_mean_arrival $pins] + $insertion}]
    set margin [expr {$target - $before}]
    set start [dict get $starts $branch]
    set tolerance [expr {$::env(TOP_CLOCK_BRANCH_TOLERANCE) / 2.0}]
    if {[dict exists $steps $branch]} {
      set tolerance [expr {max($tolerance, [dict get $steps $branch] / 2.0)}]
    }
    if {$margin < -$tolerance && [llength [dict get $cells $branch]]} {
      set last [lindex [dict get $cells $branch] end]
      dict set cells $branch [lrange [dict get $cells $branch] 0 end-1]
      set inst [$block findInst $last]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      [top_clock_input $next] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      [top_clock_input $next] connect $input_net
      dict set starts $branch [expr {[llength [dict get $cells $branch]] ? [$block findInst [lindex [dict get $cells $branch] end]] : [$block findInst $start_name]}]
      dict set changed $branch [list -1 $before]
      continue
    }
    if {$margin < $tolerance || [llength [dict get $cells $branch]] >= $::env(TOP_CLOCK_BRANCH_MAX_DELAYS)} {
      continue
    }
    if {![dict exists $steps $branch]} {
      set count 1
    } elseif {$round < 2} {
      set count [expr {max(1, int(floor($margin / max([dict get $steps $branch], 5.0))))}]
    } else {
      set count [expr {max(1, int(round($margin / max([dict get $steps $branch], 5.0))))}]
    }
    set input_net [[top_clock_input $start] getNet]
    lassign [$start getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clk_${branch}_delay[llength [dict get $cells $branch]]
      set delay_net [top_clock_buffer $name $::top_clock_delay_master \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $input_net]
      [top_clock_input $start] disconnect
      [top_clock_input $start] connect $delay_net
      set start [$block findInst $name]
      set input_net [[top_clock_input $start] getNet]
      dict lappend cells $branch $name
    }
    dict set starts $branch $start
    dict set changed $branch [list $count $before]
  }
  if {[dict size $changed] == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
  foreach {branch start_name pins insertion} $branches {
    if {[dict exists $changed $branch]} {
      lassign [dict get $changed $branch] count before
      set step [expr {([top_mean_arrival $pins] + $insertion - $before) / $count}]
      if {$step > 5.0} {
        dict set steps $branch $step
      }
    }
  }
}
foreach {branch start_name pins insertion} $branches {
  puts [format "post_cts: %s padded with %d delay cells, %.1f ps against %.1f ps" $branch \
    [llength [dict get $cells $branch]] [expr {[top_mean_arrival $pins] + $insertion}] $target]
}

source [file join [file dirname [info script]] .. scripts post_cts.tcl]
