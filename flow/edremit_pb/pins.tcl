# Top pins: write and descriptor input on the west edge, dequeue, read and descriptor output on the east
# edge, APB, clocks, resets, scan and test on the south edge

# The write and read buses take M4 across the height of the strip, where the ingress and the read return
# sit. Each descriptor pin is on M6 at the height of its partition pin, so the bus runs straight into
# u_part0 and out of u_part3. South pins are on M5, off the strip's M5 straps: each partition's scan
# ports below that partition, the top's own chains spread along the edge, and the APB, clock, reset and
# test pins in a group just east of the register file row.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.144
set pin_width {M4 0.024 M5 0.024 M6 0.032}

# Port names of one bus, by bit
proc top_bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^(.*?)(?:\[(\d+)\])?$} [$bterm getName] -> base index
    if {$base eq $name} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 970 "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc top_ports {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[top_bus_bits $name]
  }
  return $ports
}

# Track positions of a layer between low and high, in um, clear of straps {width spacing pitch offset}
# that start at strap_start
proc top_free_tracks {layer_name straps strap_start low high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set keep_out [top_um [$tech_layer getPitch]]
  set blocked {}
  if {$straps ne ""} {
    lassign $straps width spacing pitch offset
    for {set start [expr {$strap_start + $offset}]} {$start < $high} {set start [expr {$start + $pitch}]} {
      lappend blocked [list [expr {$start - $keep_out}] [expr {$start + 2 * $width + $spacing + $keep_out}]]
    }
  }
  set free {}
  foreach position $positions {
    set position [top_um $position]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach range $blocked {
      if {$position > [lindex $range 0] && $position < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Pins spread evenly over [low, high] on free tracks, keeping their order
proc top_spread_pins {names tracks low high} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 971 "pins: [llength $tracks] free tracks for $count pins"
  }
  set step [expr {($high - $low) / $count}]
  set placed {}
  set last -1e9
  set index 0
  foreach name $names {
    set target [expr {$low + ($index + 0.5) * $step}]
    set best ""
    foreach position $tracks {
      if {$position <= $last} {
        continue
      }
      if {$best eq "" || abs($position - $target) < abs($best - $target)} {
        set best $position
      } elseif {$position > $target} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 972 "pins: no free track left near [format %.3f $target] um"
    }
    lappend placed [list $name $best]
    set last $best
    incr index
  }
  return $placed
}

set die_left [top_um [$die xMin]]
set die_right [top_um [$die xMax]]
set die_bottom [top_um [$die yMin]]
set core_left [top_um [$core xMin]]
set core_right [top_um [$core xMax]]
set core_bottom [top_um [$core yMin]]
set origins [top_partition_origins $core_left $core_bottom]
set strip_top [expr {[lindex $origins 0 1] - 1.0}]
set placed_names {}

# West and east edges: the write and read buses across the strip
set west_data [top_bus_bits wr_data]
set west [concat [lrange $west_data 0 255] [top_ports {wr_valid wr_ready wr_queue wr_start wr_end wr_bytes}] \
  [lrange $west_data 256 end]]
set east_data [top_bus_bits rd_data]
set east [concat [lrange $east_data 0 255] [top_ports {dq_valid dq_ready dq_queue rd_valid rd_ready rd_queue rd_start \
  rd_end rd_bytes rd_empty rd_error rd_unchecked}] [lrange $east_data 256 end]]
set low [expr {$core_bottom + 1.0}]
set tracks [top_free_tracks M4 "" 0 $low $strip_top]
set size [list $pin_length [dict get $pin_width M4]]
foreach pin [top_spread_pins $west $tracks $low $strip_top] {
  lassign $pin name y
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_left + $pin_length / 2}] $y] -pin_size $size
  lappend placed_names $name
}
foreach pin [top_spread_pins $east $tracks $low $strip_top] {
  lassign $pin name y
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - $pin_length / 2}] $y] -pin_size $size
  lappend placed_names $name
}

# West and east edges: the descriptor bus at the heights of u_part0's inputs and u_part3's outputs
set master [top_partition_master]
set size [list $pin_length [dict get $pin_width M6]]
foreach {side partition bus port_side} {west 0 desc_in left east 3 desc_out right} {
  set origin_y [lindex $origins $partition 1]
  foreach name [top_ports [list ${bus}_valid ${bus}_data]] {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      utl::error FLW 973 "pins: pb_partition has no pin $name"
    }
    set box [$mterm getBBox]
    set y [expr {$origin_y + ([top_um [$box yMin]] + [top_um [$box yMax]]) / 2}]
    set x [expr {$port_side eq "left" ? $die_left + $pin_length / 2 : $die_right - $pin_length / 2}]
    place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size $size
    lappend placed_names $name
  }
}

# South edge
proc top_chain_ports {first count} {
  set names {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set tracks [top_free_tracks M5 [top_m5_straps] $core_left $core_left $core_right]
set part_width [top_um [$master getWidth]]
set south {}
for {set partition 0} {$partition < 4} {incr partition} {
  set x [lindex $origins $partition 0]
  lappend south [list [top_chain_ports [expr {6 * $partition}] 6] [expr {$x + 0.25 * $part_width}] \
    [expr {$x + 0.75 * $part_width}]]
}
set group_low [expr {[top_regfile_row_end] + 4.0}]
set group [concat [top_ports {scan_en test_mode rst_n clk pclk presetn psel penable pwrite pready pslverr paddr}] \
  [top_ports {pwdata prdata}] [top_chain_ports [expr {$::env(TOP_SCAN_FIRST) + $::env(TOP_SCAN_CHAINS) - 1}] 1]]
lappend south [list $group $group_low [expr {$group_low + 0.4 * [llength $group]}]]
set top_chains [top_chain_ports $::env(TOP_SCAN_FIRST) [expr {$::env(TOP_SCAN_CHAINS) - 1}]]
lappend south [list $top_chains [expr {$core_left + 10.0}] [expr {$core_right - 10.0}]]

# Groups may overlap in x, so every pin picks from the tracks that no earlier group took.
set size [list [dict get $pin_width M5] $pin_length]
foreach entry $south {
  lassign $entry names low high
  foreach pin [top_spread_pins $names $tracks $low $high] {
    lassign $pin name x
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_bottom + $pin_length / 2}]] -pin_size $size
    lappend placed_names $name
    set tracks [lsearch -all -inline -not -exact $tracks $x]
  }
}

# Every signal port is placed exactly once
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $placed_names [$bterm getName]]]
  if {$count != 1} {
    utl::error FLW 974 "pins: port [$bterm getName] is placed $count times"
  }
}
puts "pins: [llength $west] + 257 on the west edge, [llength $east] + 257 on the east edge,\
  [expr {[llength $placed_names] - [llength $west] - [llength $east] - 514}] on the south edge"
