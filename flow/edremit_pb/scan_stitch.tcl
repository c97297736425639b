# The top's own scan chains, by placement, after global placement

# The top's chains are scan_in/scan_out 24 to 39; the lower ports belong to the partitions and are wired in
# the RTL. Flops are grouped by the clock port that their clock pin reaches through buffers, inverters and
# clock gates. The pclk flops take the last chain (the SDC times that chain's ports against pclk), and the
# clk flops share the others, cut west to east into strips of equal count. A chain climbs the west half of
# its strip and comes down the east half, so it starts and ends near the south edge, where its ports are.
# Within each half the flops behind one clock gate are stitched together, since a shift path from one
# gate's tree to another's crosses their skew with no logic to absorb it (v5: 4,309 hold misses on the
# read return's scan inputs before repair, with chains ordered by height alone).
# The last flop's QN takes the place of the tie on scan_out, and the chains invert (SDFH has only QN).
set block [ord::get_db_block]
set first_chain $::env(TOP_SCAN_FIRST)
set chain_count $::env(TOP_SCAN_CHAINS)
set chain_limit $::env(TOP_SCAN_MAX_LENGTH)

proc top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc top_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock domain: the input port behind a clock pin
proc top_clock_root {iterm} {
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
    set driver [top_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [top_signal_inputs $inst]] == 1} {
      set iterm [lindex [top_signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Clock gate: the first ICG behind a clock pin, or none
proc top_clock_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [top_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[llength [top_signal_inputs $inst]] != 1} {
      return ""
    }
    set iterm [lindex [top_signal_inputs $inst] 0]
  }
  return ""
}

# Flops by domain, with their centres and clock gates
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [top_clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 982 "scan_stitch: the clock of [$inst getName] comes from '$root', not clk or pclk"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [top_clock_gate [$inst findITerm CLK]]]
}

# Order of each chain: strips west to east, up the west half and down the east half, gate by gate
proc top_strip_chains {flops strips} {
  set flops [lsort -integer -index 1 $flops]
  set size [llength $flops]
  set chains {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -index 3 [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]]
    set down [lsort -index 3 [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
  }
  return $chains
}
set chains [concat [top_strip_chains [dict get $domains clk] [expr {$chain_count - 1}]] \
  [top_strip_chains [dict get $domains pclk] 1]]

# Scan input: the port's net, past the buffer that buffer_ports may have put on it
proc top_scan_input_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 983 "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} {
        utl::error FLW 984 "scan_stitch: $name already drives logic"
      }
      return $output
    }
  }
  if {[llength [$net getITerms]] > 0} {
    utl::error FLW 984 "scan_stitch: $name already drives logic"
  }

  # An input that read nothing got no port buffer, and release run 1 left scan_in[39] on a flop's SI with no
  # buffer (3.7 ps short of hold at SS). It gets one here, at the port, legalized with the rest.
  regexp {\[(\d+)\]} $name -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
  set output [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  lappend ::scan_input_buffers $buffer
  return $output
}

# A port that a tie drove had no port buffer, so the chain's last flop reaches it through a new one,
# placed where the tie was and legalized with the rest.
proc port_buffer {block name net location} {
  regexp {\[(\d+)\]} $name -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  set output [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$block findBTerm $name] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Scan output: the tie that drives the port, directly or through a port buffer, gives way to the chain
proc top_scan_output_connect {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 985 "scan_stitch: no driven port $name"
  }
  set port_net [$port getNet]
  set driver [top_driver $port_net]
  if {$driver eq "NULL"} {
    utl::error FLW 986 "scan_stitch: nothing drives $name"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    set tie_net $port_net
    $port disconnect
    port_buffer $block $name $net [$inst getLocation]
  } elseif {[string match BUF* $master]} {
    set input [lindex [top_signal_inputs $inst] 0]
    set tie_net [$input getNet]
    set tie [top_driver $tie_net]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 987 "scan_stitch: $name is driven by logic, not by a tie"
    }
    $input disconnect
    $input connect $net
    # Timing repair removed such buffers as needless, which left the port on a flop's output.
    $inst setDoNotTouch 1
  } else {
    utl::error FLW 987 "scan_stitch: $name is driven by [$inst getName], not by a tie"
  }
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[top_driver $tie_net] getInst]
    odb::dbNet_destroy $tie_net
  }
}

# Stitch
set ::scan_input_buffers {}
set index $first_chain
foreach chain $chains {
  if {[llength $chain] == 0 || [llength $chain] > $chain_limit} {
    utl::error FLW 988 "scan_stitch: chain $index has [llength $chain] flops, allowed 1 to $chain_limit"
  }
  set net [top_scan_input_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  top_scan_output_connect $block "scan_out\[$index\]" $net
  puts "scan_stitch: chain $index, [llength $chain] flops"
  incr index
}

# supply pins of the port buffers
global_connect

# Timing repair would remove the input buffers as needless, so the port's net is held. Holding the buffer
# itself kept global_connect off its supply pins, and hold repair then stopped at the port (RSZ-3009).
foreach buffer $::scan_input_buffers {
  [[$buffer findITerm A] getNet] setDoNotTouch 1
}
