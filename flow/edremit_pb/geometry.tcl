# Top floorplan geometry, shared by the outline, pin and macro scripts

# Partition origins are kept on a 0.144 um grid in x and a 0.192 um grid in y, so that the partition's M3,
# M5 and M6 tracks fall on the top's. Register files sit on the 0.048 um M4 grid, since their pins are on M4.
set ::top_part_grid_x 0.144
set ::top_part_grid_y 0.192
set ::top_regfile_grid_x 0.144
set ::top_regfile_grid_y 0.048

# The register files, west to east, with their orientation. The pin side of each gets a wider gap.
# The dequeue loop sits in the middle: link banks 0 and 1 face east, the head table and link banks 2 and 3
# face west, so that the loop's select logic sits in the middle gap. The free lists, whose pops wait for the
# partition that the loop resolves late in the cycle, flank it, two on each side, with the tail table west.
set ::top_regfile_order {
  free0 R0 free1 R0 tail R0
  link0 MY link1 MY head R0 link2 R0 link3 R0
  free2 R0 free3 R0
}
# The first placement with the loop in the middle overflowed in global routing (1,906) in a 20 um wide
# column over the loop's gap, so the gaps are wide enough for the select logic and its wiring.
set ::top_regfile_pin_gap 10.0
set ::top_regfile_loop_gap 30.0
set ::top_regfile_back_gap 2.0

proc top_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc top_round_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

proc top_partition_master {} {
  set master [[ord::get_db] findMaster pb_partition]
  if {$master eq "NULL"} {
    utl::error FLW 960 "geometry: no LEF abstract of pb_partition is loaded"
  }
  return $master
}

# Lower-left corners of u_part0 to u_part3, in um, from the core's lower-left corner
proc top_partition_origins {core_x core_y} {
  set master [top_partition_master]
  set width [top_um [$master getWidth]]
  set x [top_round_up [expr {$core_x + $::env(TOP_END_COLUMN)}] $::top_part_grid_x]
  set y [top_round_up [expr {$core_y + $::env(TOP_STRIP)}] $::top_part_grid_y]
  set pitch [top_round_up [expr {$width + $::env(TOP_CHANNEL)}] $::top_part_grid_x]
  set origins {}
  for {set index 0} {$index < 4} {incr index} {
    lappend origins [list [expr {$x + $index * $pitch}] $y]
  }
  return $origins
}

# The register file instances by role: free0 to free3, tail, head, link0 to link3
proc top_regfiles {} {
  set roles {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeregfile_* $master]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {free_list(\d)} $name -> index] && $master eq "fakeregfile_64x64"} {
      set role free$index
    } elseif {[regexp {g_link\\?\[(\d)\\?\]} $name -> index] && $master eq "fakeregfile_128x64"} {
      set role link$index
    } elseif {[regexp {u_head\.} $name] && $master eq "fakeregfile_64x64"} {
      set role head
    } elseif {[regexp {u_tail\.} $name] && $master eq "fakeregfile_64x64"} {
      set role tail
    } else {
      utl::error FLW 961 "geometry: register file $name has no place in the floorplan"
    }
    if {[dict exists $roles $role]} {
      utl::error FLW 962 "geometry: $role is both [[dict get $roles $role] getName] and $name"
    }
    dict set roles $role $inst
  }
  foreach {role orientation} $::top_regfile_order {
    if {![dict exists $roles $role]} {
      utl::error FLW 963 "geometry: no register file for $role"
    }
  }
  return $roles
}

# Register file placements {role x y orientation width height}, flush with the core's south edge. The row
# starts after the write ingress at the west end of the strip.
proc top_regfile_plan {} {
  set core [[ord::get_db_block] getCoreArea]
  set roles [top_regfiles]
  set x [expr {[top_um [$core xMin]] + $::env(TOP_INGRESS_WIDTH)}]
  set y [top_round_up [top_um [$core yMin]] $::top_regfile_grid_y]
  set plan {}
  foreach {role orientation} $::top_regfile_order {
    set master [[dict get $roles $role] getMaster]
    set width [top_um [$master getWidth]]
    set height [top_um [$master getHeight]]
    if {$orientation eq "R0"} {
      set before $::top_regfile_pin_gap
      set after $::top_regfile_back_gap
    } else {
      set before $::top_regfile_back_gap
      set after $::top_regfile_pin_gap
      if {$role eq "link1"} {
        set after [expr {$::top_regfile_loop_gap - $::top_regfile_pin_gap}]
      }
    }
    set x [top_round_up [expr {$x + $before}] $::top_regfile_grid_x]
    lappend plan [list $role $x $y $orientation $width $height]
    set x [expr {$x + $width + $after}]
  }
  return $plan
}

# East end of the register file row, in um
proc top_regfile_row_end {} {
  set end 0.0
  foreach placement [top_regfile_plan] {
    lassign $placement role x y orientation width height
    set end [expr {max($end, $x + $width)}]
  }
  return $end
}

# M5 straps {width spacing pitch offset} of the core grid. The offset puts one pair in the middle of the
# rows of the west descriptor column, which lie between the core edge and u_part0's row halo.
proc top_m5_straps {} {
  lassign $::env(TOP_M5_STRAPS) width spacing pitch
  set core [[ord::get_db_block] getCoreArea]
  set core_x [top_um [$core xMin]]
  set part_x [lindex [top_partition_origins $core_x [top_um [$core yMin]]] 0 0]
  set centre [expr {($core_x + $part_x - $::env(MACRO_ROWS_HALO_X)) / 2}]
  set offset [expr {fmod($centre - $width - $spacing / 2 - $core_x, $pitch)}]
  return [list $width $spacing $pitch [format %.3f $offset]]
}
