# Write broadcast and response merge chain along the strip's north edge, then the scan chains

# The placer sees each broadcast bit as one net of five pins, so its last ingress register can sit
# anywhere inside the span of the four partition pins at no cost. In v12 it sat at x = 99 um, and one
# buffer drove about 350 um of wire to u_part1 to u_part3 (1.67 ns edges). Here the register stands under
# u_part0's pin and the bit runs east as a chain, with a repeater under u_part1's and u_part2's pins. The
# merge chain's OR of each partition goes beside that partition's pin, and u_part0's bits get a repeater of
# their own, since the partition's output buffer would otherwise drive the whole first hop.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [top_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo $::env(TOP_BUS_CLEARANCE)
set strip_top [expr {[top_um [lindex [[$block findInst u_part0] getLocation] 1]] - $halo}]
set repeater_cell $::env(TOP_BUS_REPEATER)

proc bus_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pin of a partition bus bit, in um
proc part_pin {part term} {
  set inst [[ord::get_db_block] findInst $part]
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 990 "buses: $part has no connected pin $term"
  }
  return $iterm
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
  }
  return [list [top_um $x] [top_um $y]]
}

# Buffers that placement put on a net, walking from a load pin back to the real driver
proc placement_buffers {iterm buffers_var} {
  upvar $buffers_var buffers
  set driver [bus_driver [$iterm getNet]]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return $driver
    }
    dict set buffers [$inst getName] 1
    set driver [bus_driver [[$inst findITerm A] getNet]]
  }
  return NULL
}

proc move_inst {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, round($x * $dbu) - $width / 2))}]
  $inst setLocation $x [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The buffer that insert_buffer put ahead of a load pin. It appends a number to the name it is given, and
# only warns where it inserts nothing, so each one is found again from the load.
proc inserted_buffer {iterm prefix} {
  set driver [bus_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![string match "*$prefix*" [[$driver getInst] getName]]} {
    utl::error FLW 995 "buses: no $prefix ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [[$driver getInst] getName]
}

# The density cap of density.tcl, which the detailed placer would take as a hard blockage
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set bits [expr {[llength [lsearch -all [lmap iterm [[$block findInst u_part0] getITerms] {[$iterm getMTerm] getName}] wr_data*]]}]
if {$bits != 512} {
  utl::error FLW 991 "buses: u_part0 has $bits wr_data pins, not 512"
}

# Placement's own buffers off both buses
# Note that remove_buffers reported 18,119 buffers removed in release run 1, where 2,035 were named here, so it
# took out more than these. Repair after placement buffers the design again.
set buffers {}
for {set bit 0} {$bit < $bits} {incr bit} {
  for {set part 0} {$part < 4} {incr part} {
    placement_buffers [part_pin u_part$part "wr_data\[$bit\]"] buffers
    placement_buffers [part_pin u_part$part "rsp_data\[$bit\]"] buffers
  }
}
if {[dict size $buffers]} {
  remove_buffers {*}[dict keys $buffers]
}
puts "buses: [dict size $buffers] placement buffers named on the write and response buses"

# Write broadcast
# Rows counted down from the strip's north edge: the merge chain takes the first TOP_BUS_MERGE_ROWS, the
# broadcast registers and repeaters the next TOP_BUS_BROADCAST_ROWS. Each bit's wires run along its own row,
# so the 1,500 or so horizontal bus wires at any point of the strip spread over the rows. With 6 and 8 rows
# (v13) global routing did not converge: 3,556 congested edges after 20 extra rounds, with the buses pushed
# down among the register files.
set merge_rows $::env(TOP_BUS_MERGE_ROWS)
set broadcast_rows $::env(TOP_BUS_BROADCAST_ROWS)

# The lowest bus row must stay above the register files, which take M1 to M4 beneath them. With 150
# broadcast rows (v13b) it reached y = 29 um, and the routes congested over the tail table and link banks.
set regfile_top 0
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    set regfile_top [expr {max($regfile_top, [top_um [[$inst getBBox] yMax]])}]
  }
}
set lowest_row [expr {$strip_top - ($merge_rows + $broadcast_rows) * $row_height}]
if {$lowest_row < $regfile_top + $halo} {
  utl::error FLW 996 [format "buses: the lowest bus row at %.1f um reaches the register files (%.1f um)" \
    $lowest_row $regfile_top]
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set pins {}
  set xs {}
  for {set part 0} {$part < 4} {incr part} {
    set pin [part_pin u_part$part "wr_data\[$bit\]"]
    lappend pins $pin
    lappend xs [lindex [iterm_xy $pin] 0]
  }
  set driver [bus_driver [[lindex $pins 0] getNet]]
  if {$driver eq "NULL"} {
    utl::error FLW 992 "buses: nothing drives u_part0/wr_data\[$bit\]"
  }
  foreach pin [lrange $pins 1 end] {
    if {[[$pin getNet] getId] != [[$driver getNet] getId]} {
      utl::error FLW 993 "buses: wr_data\[$bit\] of the four partitions is not one net"
    }
  }
  set row [expr {$merge_rows + $bit % $broadcast_rows}]
  set y [expr {$strip_top - ($row + 1) * $row_height}]

  # The driving register (and the inverter behind it, since the scan flop has only QN) stays at the west
  # end, under u_part0's pin, next to the ingress registers that feed it. In v13 to v13c it stood at the
  # middle of the strip, so its data net ran there from the ingress column (x = 7 to 45 um) beside the root
  # net and the west repeater's net: three horizontal wires a bit over x = 80 to 160 um, where global
  # routing did not converge. As a chain from west to east every bit crosses each point of the strip once.
  set source [$driver getInst]
  move_inst $source [lindex $xs 0] $y

  # The first hop needs a driver as strong as the repeaters. Release run 1 left 63 bits on the INVx4 and
  # INVx5 that synthesis gave them, which the estimate passed and sign-off read at up to 0.492 ns at
  # u_part1 (89 um and four pins).
  set source_master [[$source getMaster] getName]
  if {[string match INV* $source_master]} {
    $source swapMaster [[ord::get_db] findMaster $::env(TOP_BUS_SOURCE_INVERTER)]
  } elseif {[string match BUF* $source_master]} {
    $source swapMaster [[ord::get_db] findMaster $repeater_cell]
  } elseif {![regexp {^(SDF|DFF)} $source_master]} {
    utl::error FLW 997 "buses: wr_data\[$bit\] is driven by $source_master"
  }
  if {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
    set input_driver [bus_driver [[$source findITerm A] getNet]]
    if {$input_driver ne "NULL"} {
      move_inst [$input_driver getInst] [lindex $xs 0] [expr {$y - $row_height}]
    }
  }

  # One repeater under u_part1's pin drives on to u_part2 and u_part3, and one under u_part2's pin drives
  # the last hop, so no driver sees more than one partition pitch of wire.
  foreach {hop at} {1 1 2 2} {
    set loads [lmap part [lrange {0 1 2 3} [expr {$at + 1}] end] {
      string cat "u_part$part/wr_data\[$bit\]"
    }]
    insert_buffer -net [get_nets -of_objects [get_pins [lindex $loads 0]]] -load_pins [get_pins $loads] \
      -buffer_cell $repeater_cell -location [list [lindex $xs $at] $y] \
      -buffer_name broadcast_${hop}_$bit -net_name broadcast_${hop}_$bit
    inserted_buffer [lindex $pins end] broadcast_${hop}_$bit
  }
}
puts "buses: $bits broadcast registers at u_part0's pins, each with a repeater at u_part1 and u_part2"

# Response merge
# Each link goes beside the pin of the last partition that feeds it, and a register behind a link or on a
# partition's own bus goes one row below it. A partition whose bit feeds a link beside another partition
# gets a repeater at its own pin, since its output buffer would otherwise drive the whole hop. With the
# merge register stage (RECON_LANES 8) the chain of u_part0 to u_part2 is registered beside u_part2 and
# u_part3's bus beside u_part3, and the last link is left to the placer. Without it the chain has one link
# at each of u_part1 to u_part3.
proc merge_register {net} {
  set registers {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match "u_read_return.g_merge*" [$inst getName]] &&
        [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

set links 0
set merge_registers 0
set repeaters 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set row [expr {$bit % $merge_rows}]
  set y [expr {$strip_top - ($row + 1) * $row_height}]
  set feeds {}
  set last_part {}
  for {set part 0} {$part < 4} {incr part} {
    set pin [part_pin u_part$part "rsp_data\[$bit\]"]
    set x [lindex [iterm_xy $pin] 0]
    # A placement buffer outside the merge stage that remove_buffers left on the bit is passed over: in v17
    # (APB placement region) place20734 stood between u_part3/rsp_data[88] and its merge register.
    set bit_net [$pin getNet]
    while {1} {
      set loads {}
      foreach iterm [$bit_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[string match "u_read_return.g_merge*" [$inst getName]] ||
          ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set bit_net [[$inst findITerm Y] getNet]
    }
    set register [merge_register $bit_net]
    if {[llength $register] == 1} {
      move_inst $register $x [expr {$y - $row_height}]
      incr merge_registers
      continue
    }
    # In v15 a placement buffer inside the first link's module was still there after remove_buffers and
    # passed for a link of its own, so the walk goes through buffers to the gate.
    set net $bit_net
    set gate ""
    set first_buffer ""
    while {$gate eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match "u_read_return.g_merge*" [$inst getName]]} {
          continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set next [$inst findITerm Y]
          if {$first_buffer eq ""} {
            set first_buffer $inst
          }
        } else {
          set gate $inst
          set gate_pin $iterm
        }
      }
      if {$gate eq "" && $next eq ""} {
        utl::error FLW 994 "buses: u_part$part/rsp_data\[$bit\] reaches no merge gate or register"
      }
      if {$gate eq ""} {
        set net [$next getNet]
      }
    }
    dict set feeds $part [list $gate $gate_pin $x $first_buffer]
    dict set last_part [$gate getName] $part
  }
  dict for {part feed} $feeds {
    lassign $feed gate gate_pin x first_buffer
    if {$part != [dict get $last_part [$gate getName]]} {
      if {$first_buffer ne ""} {
        $first_buffer swapMaster [[ord::get_db] findMaster $repeater_cell]
        move_inst $first_buffer $x $y
      } else {
        insert_buffer -net [get_nets -of_objects [get_pins "u_part$part/rsp_data\[$bit\]"]] \
          -load_pins [get_pins "[$gate getName]/[[$gate_pin getMTerm] getName]"] \
          -buffer_cell $repeater_cell -location [list $x $y] \
          -buffer_name merge_repeater_${part}_$bit -net_name merge_repeater_${part}_$bit
        inserted_buffer $gate_pin merge_repeater_${part}_$bit
      }
      incr repeaters
      continue
    }
    move_inst $gate $x $y
    incr links
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set register [merge_register [$iterm getNet]]
      }
    }
    if {[llength $register] == 1} {
      move_inst $register $x [expr {$y - $row_height}]
      incr merge_registers
    }
  }
}
puts "buses: $links merge gates beside their partitions' pins, $merge_registers merge registers, $repeaters repeaters"

source [file join [file dirname [info script]] scan_stitch.tcl]
