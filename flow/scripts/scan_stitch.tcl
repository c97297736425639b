# Scan chains by placement, after global placement

# Flops are grouped by clock domain, which is the port that their clock pin reaches through buffers,
# inverters and clock gates, and each domain gets chains in proportion to its flops. A domain's flops
# are cut west to east into vertical strips, one for each chain. A chain climbs the west half of its
# strip and comes down the east half, so it starts and ends near the south edge, where its scan ports
# are. The last flop's QN takes the place of the tie on scan_out. SDFH has only QN, so the data
# inverts at every flop of a chain.
set block [ord::get_db_block]
set chain_count $::env(PART_SCAN_CHAINS)
set chain_limit $::env(PART_SCAN_MAX_LENGTH)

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

# Clock domain: the input port behind a clock pin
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 940 "scan_stitch: the clock of [$inst getName] comes from no port"
  }
  dict lappend domains $root [list $inst {*}[centre $inst]]
}
if {[dict size $domains] == 0} {
  utl::error FLW 941 "scan_stitch: no scan flops"
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 942 "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Chains for each domain, by largest remainder, at least one each
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares {}
set remainders {}
set given 0
dict for {root flops} $domains {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $root $whole
  lappend remainders [list $root [expr {$exact - int($exact)}]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
if {$given != $chain_count} {
  utl::error FLW 943 "scan_stitch: chains could not be shared out among [dict keys $domains]"
}

# Order of each chain
set chains {}
foreach root [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set strips [dict get $shares $root]
  set size [llength $flops]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $size / $strips}]
    set last [expr {($strip + 1) * $size / $strips - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
  }
}

# Scan input: the port's net, past the buffer that buffer_ports may have put on it
proc scan_input_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 944 "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  return $net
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
proc scan_output_connect {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 945 "scan_stitch: no driven port $name"
  }
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver eq "NULL"} {
    utl::error FLW 946 "scan_stitch: nothing drives $name"
  }
  set inst [$driver getInst]
  set tie_net ""
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set tie_net $port_net
    $port disconnect
    port_buffer $block $name $net [$inst getLocation]
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    set input [lindex [signal_inputs $inst] 0]
    set tie_net [$input getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 947 "scan_stitch: $name is driven by logic, not by a tie"
    }
    $input disconnect
    $input connect $net
    # Timing repair removed such buffers as needless, which left the port on a flop's output.
    $inst setDoNotTouch 1
  } else {
    utl::error FLW 947 "scan_stitch: $name is driven by [$inst getName], not by a tie"
  }
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[driver_of $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Stitch
set index 0
foreach chain $chains {
  if {[llength $chain] > $chain_limit} {
    utl::error FLW 948 "scan_stitch: chain $index has [llength $chain] flops, more than $chain_limit"
  }
  set net [scan_input_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  scan_output_connect $block "scan_out\[$index\]" $net
  puts "scan_stitch: chain $index, [llength $chain] flops"
  incr index
}

# supply pins of the port buffers
global_connect
