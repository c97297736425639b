# Last timing misses on a routed database: cells on the path take another threshold flavour

# The kit's LVT, RVT and SLVT cells share their footprint and pins, so a swap needs no new wiring, only a
# new GDS. The source's sign-off extraction times the paths, one SPEF a corner. With ECO_VT_SETUP_MARGIN set,
# the cells of each setup path within it first take the faster flavour, one step a round (RVT to LVT to SLVT,
# where the variant loads SLVT: eco_flavours.tcl), until the path meets the margin, and only where the worst
# hold slack through their output keeps ECO_VT_HOLD_ROOM after the swap. A cell on a hold path takes the slower
# one only where the worst setup slack through its output keeps ECO_VT_SETUP_ROOM after the swap.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source [file join [file dirname [info script]] eco_flavours.tcl]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The next slower or faster flavour of a master, or nothing
proc eco_vt_flavour {master way} {
  set order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  if {$way eq "faster"} {
    set order [lreverse $order]
  }
  foreach {from to} $order {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# Setup slack at a path end, a cell's pin or a port
proc eco_vt_end_setup {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports $name]
  }
  return [get_property $object slack_max]
}

# Hold path ends within a margin, each with the cells of its data path from the end back, the launching
# register included (clock gates aside), since a register that drives a partition pin straight has no gate
proc eco_vt_ends {delay count args} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 {*}$args] {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(ICG|DHL|DLL)} [get_property [get_property $inst liberty_cell] name]]} {
        continue
      }
      set drivers [linsert $drivers 0 [list [get_full_name $inst] [get_full_name $pin]]]
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $drivers]
  }
  return $ends
}

# Paths into a hardened block (ECO_VT_BLOCKS, master names) keep a margin of their own. On v19eco3 the partition's Liberty view read
# hold into its pins 10 to 17 ps better than flat timing did, and the flat run missed by up to 1.0 ps there
# while the top's own sign-off passed them.
set block_pins {}
set block_masters [expr {[info exists ::env(ECO_VT_BLOCKS)] ? $::env(ECO_VT_BLOCKS) : ""}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [lsearch -glob $block_masters $master] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend block_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $block_pins] > 0} {
  set block_pins [get_pins $block_pins]
}
if {[llength $block_pins] > 0} {
  puts "eco_vt: [llength $block_pins] block input pins with a hold margin of $::env(ECO_VT_BLOCK_MARGIN) ps"
}

# Worst hold slack of the paths through a pin into the blocks' input pins, or nothing
proc eco_vt_block_hold {pin_name block_pins} {
  if {[llength $block_pins] == 0} {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths -path_delay min -through [get_pins $pin_name] -to $block_pins \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack of the paths through a pin into the blocks' input pins, or nothing
proc eco_vt_block_setup {pin_name block_pins} {
  if {[llength $block_pins] == 0} {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -through [get_pins $pin_name] -to $block_pins \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup: faster cells on the paths within the margin
set swapped 0
if {[info exists ::env(ECO_VT_SETUP_MARGIN)] && $::env(ECO_VT_SETUP_MARGIN) ne ""} {
  for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
    set ends {}
    foreach entry [eco_vt_ends max 1000 -slack_max $::env(ECO_VT_SETUP_MARGIN)] {
      lappend ends [linsert $entry end $::env(ECO_VT_SETUP_MARGIN)]
    }
    # Setup into a hardened block keeps a margin of its own, since the block's view leaves out its OCV derates.
    # Every pin within it is read (one path a pin), not the first 1,000 paths alone.
    if {[llength $block_pins] > 0 && [info exists ::env(ECO_VT_BLOCK_SETUP_MARGIN)]} {
      foreach entry [eco_vt_ends max [llength $block_pins] -to $block_pins -slack_max $::env(ECO_VT_BLOCK_SETUP_MARGIN)] {
        lappend ends [linsert $entry end $::env(ECO_VT_BLOCK_SETUP_MARGIN)]
      }
    }
    set round_swaps 0
    foreach entry $ends {
      lassign $entry end setup drivers end_margin
      set path_swaps 0
      foreach driver $drivers {
        lassign $driver inst_name pin_name
        set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
        set faster [eco_vt_flavour [[$inst getMaster] getName] faster]
        set hold [get_property [get_pins $pin_name] slack_min]
        if {$faster eq "" || $hold eq "" || $hold eq "INF" || $hold < $::env(ECO_VT_HOLD_ROOM)} {
          continue
        }
        set slower [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $faster]
        # The room is judged after the swap too: one flavour step takes 2 to 5 ps of hold from a buffer at FF.
        # Hold paths from the cell into a hardened block keep the block's margin (below).
        set hold_after [get_property [get_pins $pin_name] slack_min]
        set block_hold [eco_vt_block_hold $pin_name $block_pins]
        if {$hold_after < $::env(ECO_VT_HOLD_ROOM) || ($block_hold ne "" && $block_hold < $::env(ECO_VT_BLOCK_MARGIN))} {
          $inst swapMaster [[ord::get_db] findMaster $slower]
          continue
        }
        puts [format "eco_vt: %s from %s to %s for %s (setup %.3f ps, hold %.1f to %.1f ps)" $inst_name $slower \
          $faster $end $setup $hold $hold_after]
        incr path_swaps
        # A path that meets its margin takes no more swaps.
        if {[eco_vt_end_setup $end] >= $end_margin} {
          break
        }
      }
      if {$path_swaps == 0} {
        puts [format "eco_vt: %s left, setup %.3f ps, no cell with %s ps of hold to swap" $end $setup \
          $::env(ECO_VT_HOLD_ROOM)]
      }
      incr round_swaps $path_swaps
    }
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
}

# Hold: a slower cell on each path within the margin
set margin $::env(ECO_VT_HOLD_MARGIN)
set room $::env(ECO_VT_SETUP_ROOM)
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  # Paths are read in full at once: the next search, or a swap, frees them.
  set ends [eco_vt_ends min 1000 -slack_max $margin]
  if {[llength $block_pins] > 0} {
    set ends [concat $ends [eco_vt_ends min 1000 -to $block_pins -slack_max $::env(ECO_VT_BLOCK_MARGIN)]]
  }
  if {[llength $ends] == 0} {
    break
  }
  set round_swaps 0
  foreach entry $ends {
    lassign $entry end hold drivers
    set done 0
    foreach driver $drivers {
      lassign $driver inst_name pin_name
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
      set slower [eco_vt_flavour [[$inst getMaster] getName] slower]
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$slower eq "" || $setup eq "" || $setup eq "INF" || $setup < $room} {
        continue
      }
      set faster [[$inst getMaster] getName]
      # odb's swap keeps the extracted parasitics of the nets; replace_cell crashed the session here
      $inst swapMaster [[ord::get_db] findMaster $slower]
      # The room is judged after the swap too, and setup into a block keeps the block's setup margin: in
      # release run 3's vt this pass made u_core_reset.retime[1] slower for hold into u_part2/rst_n, and setup
      # into u_part0/rst_n then missed by 7.8 ps flat (+44.4 ps through the view; runs/release-3.rst).
      set block_setup ""
      if {[info exists ::env(ECO_VT_BLOCK_SETUP_MARGIN)]} {
        set block_setup [eco_vt_block_setup $pin_name $block_pins]
      }
      if {[get_property [get_pins $pin_name] slack_max] < $room || \
          ($block_setup ne "" && $block_setup < $::env(ECO_VT_BLOCK_SETUP_MARGIN))} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        continue
      }
      puts [format "eco_vt: %s from %s to %s for %s (hold %.3f ps, setup %.1f ps)" $inst_name $faster $slower \
        $end $hold $setup]
      incr round_swaps
      set done 1
      break
    }
    if {!$done} {
      puts [format "eco_vt: %s left, hold %.3f ps, no gate with %s ps of setup to swap" $end $hold $room]
    }
  }
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}

# Slew: with ECO_VT_SLEW set, the driver of each net with a pin over the slew limit, at either corner, takes the
# faster flavour where the hold slack through its output keeps ECO_VT_HOLD_ROOM after the swap (and the blocks'
# margin into their pins). A threshold swap changes no wire, so the source's extraction still holds. In release
# run 3 (38 pins over 320 ps at SS, on the long low-metal nets of two placement buffers, one with 60 loads) it
# swapped three drivers and left 36 pins over, since the wire's own delay sets those slews (runs/release-3.rst).
if {[info exists ::env(ECO_VT_SLEW)] && $::env(ECO_VT_SLEW) ne "" && $::env(ECO_VT_SLEW)} {
  for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set drivers {}
    set over 0
    foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      incr over
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if {[llength $net] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
      }
    }
    if {$over == 0} {
      break
    }
    set round_swaps 0
    dict for {inst_name pin_name} $drivers {
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set slower [[$inst getMaster] getName]
      set faster [eco_vt_flavour $slower faster]
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$faster eq "" || $hold eq "" || $hold eq "INF" || $hold < $::env(ECO_VT_HOLD_ROOM)} {
        puts [format "eco_vt: %s (%s) drives a pin over the slew limit and is not swapped" $inst_name $slower]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set hold_after [get_property [get_pins $pin_name] slack_min]
      set block_hold [eco_vt_block_hold $pin_name $block_pins]
      if {$hold_after < $::env(ECO_VT_HOLD_ROOM) || ($block_hold ne "" && $block_hold < $::env(ECO_VT_BLOCK_MARGIN))} {
        $inst swapMaster [[ord::get_db] findMaster $slower]
        puts [format "eco_vt: %s (%s) drives a pin over the slew limit; the swap would leave hold at %.1f ps" \
          $inst_name $slower $hold_after]
        continue
      }
      puts [format "eco_vt: %s from %s to %s for slew (hold %.1f to %.1f ps)" $inst_name $slower $faster \
        $hold $hold_after]
      incr round_swaps
    }
    puts "eco_vt: slew round $round, $over pins over the limit, $round_swaps drivers swapped"
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  puts "eco_vt: [llength [regexp -all -line -inline {\(VIOLATED\)} $text]] pins still over the slew limit"
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco_vt: %s setup %.3f ps, hold %.3f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts "eco_vt: $swapped gates swapped"
set misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "eco_vt: $misses hold endpoints still miss"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
