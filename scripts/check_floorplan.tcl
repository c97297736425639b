# Partition floorplan and scan targets, held against the placed database and the flow's settings
#
# Run from the flow's environment (make pb_partition-check), with CHECK_ODB the placed database and,
# optionally, CHECK_FLOORPLAN_ODB the floorplan (default: 2_floorplan.odb beside it).

# Targets
set target_utilization 52.0
set utilization_tolerance 2.0
set channel_limit 10.0
set halo_least 2.0
set band_range {18.0 24.0}
set chains_wanted 6
set chain_limit 1000
set top_signal_layer M6
set slvt_limit 35.0

set passed {}
set failed {}
proc verdict {item ok message} {
  global passed failed
  if {$ok} {
    lappend passed "$item: $message"
  } else {
    lappend failed "$item: $message"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict settings 0 "$name is not set; run this from the flow's environment"
    return ""
  }
  return $::env($name)
}

# Databases
set placed_file $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_file $::env(CHECK_FLOORPLAN_ODB)
} else {
  set floorplan_file [file join [file dirname $placed_file] 2_floorplan.odb]
}
foreach file [list $placed_file $floorplan_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL, no database $file"
    exit 1
  }
}
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_filler {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Utilization at floorplan: cells and macros over the core, with the flops at their scan size
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {![is_filler $master]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  "[format %.1f $utilization]% at floorplan, target $target_utilization% within $utilization_tolerance"
set setting [setting PART_UTILIZATION]
verdict utilization [expr {$setting == $target_utilization}] "the outline is sized for $setting%"
odb::dbDatabase_destroy $floorplan_db

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_filler $master]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set placed_utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts "check_floorplan: placed utilization [format %.1f $placed_utilization]%,\
  core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um,\
  die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"

# Macro orientation and columns: five banks flush with each side, the west column mirrored
set banks [macros_of $block]
verdict macros [expr {[llength $banks] == 10}] "[llength $banks] banks"
set west {}
set east {}
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend west $bank
    verdict macros [expr {[$bank getOrient] eq "MY"}] "[$bank getName] in the west column is [$bank getOrient], wanted MY"
  } elseif {[$box xMax] == [$core xMax]} {
    lappend east $bank
    verdict macros [expr {[$bank getOrient] eq "R0"}] "[$bank getName] in the east column is [$bank getOrient], wanted R0"
  } else {
    verdict macros 0 "[$bank getName] is flush with neither the west nor the east core edge"
  }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    verdict macros 0 "[$bank getName] is [$bank getPlacementStatus], not fixed"
  }
}
verdict macros [expr {[llength $west] == 5 && [llength $east] == 5}] \
  "[llength $west] banks in the west column and [llength $east] in the east column"

# Channels: banks of a column at most the limit apart, the stack at the core's top, the band below it
foreach side {west east} {
  set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [set $side]]
  if {![llength $column]} {
    continue
  }
  set widest 0.0
  for {set row 1} {$row < [llength $column]} {incr row} {
    set gap [um [expr {[[[lindex $column $row] getBBox] yMin] - [[[lindex $column $row-1] getBBox] yMax]}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
      verdict channels 0 "[[lindex $column $row] getName] overlaps the bank below it"
    }
  }
  verdict channels [expr {$widest <= $channel_limit}] "widest gap in the $side column [format %.2f $widest] um, limit $channel_limit"
  set top_gap [um [expr {[$core yMax] - [[[lindex $column end] getBBox] yMax]}]]
  verdict channels [expr {$top_gap <= $channel_limit}] "$side column ends [format %.2f $top_gap] um below the core's top"
  set band [um [expr {[[[lindex $column 0] getBBox] yMin] - [$core yMin]}]]
  lassign $band_range band_low band_high
  verdict channels [expr {$band >= $band_low && $band <= $band_high}] \
    "south band under the $side column [format %.2f $band] um, wanted $band_low to $band_high"
}

# Keep-outs: rows and standard cells stay a halo away from every bank
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x ne "" && $halo_y ne ""} {
  verdict halos [expr {$halo_x >= $halo_least && $halo_y >= $halo_least}] \
    "row halo $halo_x by $halo_y um, at least $halo_least"
  set inside 0
  set rows_inside 0
  set dx [expr {round($halo_least * $dbu)}]
  set dy [expr {round($halo_least * $dbu)}]
  foreach bank $banks {
    set box [$bank getBBox]
    set x0 [expr {[$box xMin] - $dx}]
    set y0 [expr {[$box yMin] - $dy}]
    set x1 [expr {[$box xMax] + $dx}]
    set y1 [expr {[$box yMax] + $dy}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
        incr rows_inside
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cbox [$inst getBBox]
      if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
        incr inside
      }
    }
  }
  verdict halos [expr {$rows_inside == 0}] "$rows_inside rows enter a bank's $halo_least um halo"
  verdict halos [expr {$inside == 0}] "$inside cells inside a bank's $halo_least um halo"
}

# Pin sides and layers
set wrong_side {}
set wrong_layer {}
set off_edge {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  if {[string match desc_in_* $name]} {
    set side west
    set layers {M6}
  } elseif {[string match desc_out_* $name]} {
    set side east
    set layers {M6}
  } else {
    set side south
    set layers {M3 M5}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend off_edge "$name (no pin)"
    continue
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ni $layers} {
      lappend wrong_layer "$name on [[$box getTechLayer] getName]"
    }
    set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $at $side]} {
      if {[lsearch [dict values $at] 1] >= 0} {
        lappend wrong_side "$name, wanted $side"
      } else {
        lappend off_edge $name
      }
    }
  }
}
verdict pins [expr {![llength $wrong_side]}] "[llength $wrong_side] pins on the wrong side [lrange $wrong_side 0 3]"
verdict pins [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins on the wrong layer [lrange $wrong_layer 0 3]"
verdict pins [expr {![llength $off_edge]}] "[llength $off_edge] pins away from the die edge [lrange $off_edge 0 3]"
set supply_layers [lsort -unique $supply_layers]
verdict pins [expr {$supply_layers eq {M6}}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}], wanted M6"

# Pins clear of the supply straps on their layer
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set clashes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || ![dict exists $pin_boxes [[$strap getTechLayer] getName]]} {
        continue
      }
      set keep [[$strap getTechLayer] getSpacing]
      set x0 [expr {[$strap xMin] - $keep}]
      set y0 [expr {[$strap yMin] - $keep}]
      set x1 [expr {[$strap xMax] + $keep}]
      set y1 [expr {[$strap yMax] + $keep}]
      foreach pin [dict get $pin_boxes [[$strap getTechLayer] getName]] {
        lassign $pin name px0 py0 px1 py1
        if {$px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1} {
          lappend clashes $name
        }
      }
    }
  }
}
verdict pins [expr {![llength $clashes]}] "[llength $clashes] pins within spacing of a supply strap [lrange $clashes 0 3]"

# Routing layers: the flow's limits, the pins and any wire
set top [setting MAX_ROUTING_LAYER]
set bottom [setting MIN_ROUTING_LAYER]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {$top ne ""} {
  verdict layers [expr {$top eq $top_signal_layer}] "MAX_ROUTING_LAYER is $top, wanted $top_signal_layer"
}
if {$bottom ne ""} {
  verdict layers [expr {[[$tech findLayer $bottom] getRoutingLevel] <= $top_level}] "MIN_ROUTING_LAYER is $bottom"
}
set clock_top [expr {[info exists ::env(MAX_CLK_ROUTING_LAYER)] ? $::env(MAX_CLK_ROUTING_LAYER) : $top}]
verdict layers [expr {[[$tech findLayer $clock_top] getRoutingLevel] <= $top_level}] "clock nets up to $clock_top"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set high 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      set high 1
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        set high 1
        break
      }
    }
  }
  if {$high} {
    lappend high_wires [$net getName]
  }
}
verdict layers [expr {![llength $high_wires]}] "[llength $high_wires] signal nets wired above $top_signal_layer [lrange $high_wires 0 3]"

# Threshold voltages: SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict vt [expr {$share <= $slvt_limit}] "SLVT [format %.1f $share]% of $cells cells, limit $slvt_limit%"

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]] && [llength [signal_inputs $inst]] == 1}]
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and output ports that a net reaches, through repeaters
proc scan_reach {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend inputs $iterm
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan [expr {![llength $plain_flops]}] "[llength $plain_flops] flops without scan [lrange $plain_flops 0 3]"

set setting [setting PART_SCAN_CHAINS]
verdict scan [expr {$setting == $chains_wanted}] "the flow stitches $setting chains, wanted $chains_wanted"
set setting [setting PART_SCAN_MAX_LENGTH]
verdict scan [expr {$setting ne "" && $setting <= $chain_limit}] "the flow allows $setting flops a chain, limit $chain_limit"

set chain_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
verdict scan [expr {$chain_ports == $chains_wanted}] "$chain_ports scan_in ports, wanted $chains_wanted"
for {set chain 0} {$chain < $chain_ports} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict scan 0 "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set fault ""
  while 1 {
    lassign [scan_reach $net] inputs ports
    if {[llength $inputs] > 1} {
      set fault "forks after $length flops"
      break
    }
    if {![llength $inputs]} {
      if {"scan_out\[$chain\]" ni $ports} {
        set fault "ends after $length flops at [expr {[llength $ports] ? $ports : {no port}}]"
      }
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {![dict exists $scan_flops [$flop getName]]} {
      set fault "reaches [$flop getName] twice or outside the scan flops"
      break
    }
    if {[dict get $scan_flops [$flop getName]]} {
      set fault "loops at [$flop getName]"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    lappend domains [clock_root [$flop findITerm CLK]]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "stops at [$flop getName], whose QN is open"
      break
    }
  }
  set domains [lsort -unique $domains]
  verdict scan [expr {$fault eq ""}] "chain $chain [expr {$fault eq "" ? "runs from scan_in to scan_out" : $fault}]"
  verdict scan [expr {$length <= $chain_limit && $length > 0}] "chain $chain has $length flops, limit $chain_limit"
  verdict scan [expr {[llength $domains] == 1 && [lindex $domains 0] ne ""}] "chain $chain clock domains: $domains"
}
set loose [dict keys [dict filter $scan_flops value 0]]
verdict scan [expr {![llength $loose]}] "[llength $loose] scan flops on no chain [lrange $loose 0 3]"

# Verdict
foreach line $passed {
  puts "PASS $line"
}
foreach line $failed {
  puts "FAIL $line"
}
if {[llength $failed]} {
  puts "check_floorplan: FAIL, [llength $failed] of [expr {[llength $passed] + [llength $failed]}] items missed"
  exit 1
}
puts "check_floorplan: PASS, [llength $passed] items"
