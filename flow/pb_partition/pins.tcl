# Partition pins: ports to the top on the south edge (M3 and M5), descriptor bus on the west and east edges (M6)

# South edge, west to east: the data bits of the west banks (0 to 3), the requests, settings, clock,
# reset and test ports, the responses' status bits, then the data bits of the east banks (4 to 7).
# Write and response bit i stand side by side. Pins alternate between M3 and M5 and take the free
# track nearest to an even spread, so a bus keeps its bit order. The descriptor bus enters and leaves
# at the same height for each bit, so that the top's channel between two partitions carries it straight.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Port names of one bus, by bit
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^(.*?)(?:\[(\d+)\])?$} [$bterm getName] -> base index
    if {$base eq $name} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 920 "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Track positions of a layer across an edge, in um, clear of the supply straps on that layer
proc free_tracks {layer_name across strap_setting strap_start low high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set positions [expr {$across eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set keep_out [um [$tech_layer getPitch]]
  set straps {}
  if {$strap_setting ne ""} {
    lassign $strap_setting width spacing pitch offset
    for {set start [expr {$strap_start + $offset - $width / 2}]} {$start < $high} {set start [expr {$start + $pitch}]} {
      lappend straps [list $start [expr {$start + 2 * $width + $spacing}]]
    }
  }
  set free {}
  foreach position $positions {
    set position [um $position]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$position > [lindex $strap 0] - $keep_out && $position < [lindex $strap 1] + $keep_out} {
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

# The free track nearest to a target, past the last one taken on that layer
proc take_track {tracks_name last_name target} {
  upvar $tracks_name tracks $last_name last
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
    utl::error FLW 921 "pins: no free track left near [format %.3f $target] um"
  }
  set last $best
  return $best
}

set pin_length 0.144
set pin_width {M3 0.018 M5 0.024 M6 0.032}

# South edge
set west_data {}
set east_data {}
foreach write [bus_bits wr_data] response [bus_bits rsp_data] {
  if {[llength $west_data] < 512} {
    lappend west_data $write $response
  } else {
    lappend east_data $write $response
  }
}
set middle {}
foreach name {wr_valid wr_addr rd_valid rd_addr rd_fail_mask cfg_inject_en cfg_inject_bank cfg_inject_pattern
              rst_n scan_en test_mode scan_in clk scan_out rsp_valid rsp_error rsp_unchecked} {
  lappend middle {*}[bus_bits $name]
}
set south [concat $west_data $middle $east_data]

set low [um [$core xMin]]
set high [um [$core xMax]]
set tracks(M3) [free_tracks M3 x "" 0 $low $high]
set tracks(M5) [free_tracks M5 x $::env(PART_M5_STRAPS) $low $low $high]
set last(M3) -1
set last(M5) -1
set step [expr {($high - $low) / [llength $south]}]
set index 0
foreach name $south {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  set x [take_track tracks($layer) last($layer) [expr {$low + ($index + 0.5) * $step}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list [dict get $pin_width $layer] $pin_length]
  incr index
}

# West and east edges
set west [concat [bus_bits desc_in_valid] [bus_bits desc_in_data]]
set east [concat [bus_bits desc_out_valid] [bus_bits desc_out_data]]
set low [um [$core yMin]]
set high [um [$core yMax]]
set tracks(M6) [free_tracks M6 y $::env(PART_M6_STRAPS) $low $low $high]
set last(M6) -1
set step [expr {($high - $low) / [llength $west]}]
set die_right [um [$die xMax]]
set index 0
foreach input $west output $east {
  set y [take_track tracks(M6) last(M6) [expr {$low + ($index + 0.5) * $step}]]
  set size [list $pin_length [dict get $pin_width M6]]
  place_pin -pin_name $input -layer M6 -location [list [expr {$pin_length / 2}] $y] -pin_size $size
  place_pin -pin_name $output -layer M6 -location [list [expr {$die_right - $pin_length / 2}] $y] -pin_size $size
  incr index
}

# Every signal port is placed exactly once
set placed [concat $south $west $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $placed [$bterm getName]]]
  if {$count != 1} {
    utl::error FLW 922 "pins: port [$bterm getName] is placed $count times"
  }
}
puts "pins: [llength $south] on the south edge, [llength $west] on the west edge, [llength $east] on the east edge"
