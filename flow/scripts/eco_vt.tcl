# Last hold misses on a routed database: a gate on the path takes its slower threshold flavour

# The kit's LVT, RVT and SLVT cells share their footprint and pins, so a swap needs no new wiring, only a
# new GDS. The source's sign-off extraction times the paths, one SPEF a corner. A gate is swapped only where
# the worst setup slack through its output, over every corner, keeps the given room.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The slower flavour of a master, or nothing
proc eco_vt_slower {master} {
  foreach {fast slow} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$fast $master]} {
      set name [string range $master 0 end-[string length $fast]]$slow
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# Hold path ends within a margin, each with the cells of its data path from the end back, the launching
# register included (clock gates aside), since a register that drives a partition pin straight has no gate
proc eco_vt_ends {args} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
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

# Paths into a hardened partition keep a margin of their own. On v19eco3 the partition's Liberty view read
# hold into its pins 10 to 17 ps better than flat timing did, and the flat run missed by up to 1.0 ps there
# while the top's own sign-off passed them.
set block_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend block_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set block_pins [get_pins $block_pins]
puts "eco_vt: [llength $block_pins] partition input pins with a hold margin of $::env(ECO_VT_BLOCK_MARGIN) ps"

set margin $::env(ECO_VT_HOLD_MARGIN)
set room $::env(ECO_VT_SETUP_ROOM)
set swapped 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  # Paths are read in full at once: the next search, or a swap, frees them.
  set ends [concat [eco_vt_ends -slack_max $margin] \
    [eco_vt_ends -to $block_pins -slack_max $::env(ECO_VT_BLOCK_MARGIN)]]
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
      set slower [eco_vt_slower [[$inst getMaster] getName]]
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$slower eq "" || $setup eq "" || $setup eq "INF" || $setup < $room} {
        continue
      }
      set faster [[$inst getMaster] getName]
      # odb's swap keeps the extracted parasitics of the nets; replace_cell crashed the session here
      $inst swapMaster [[ord::get_db] findMaster $slower]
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

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco_vt: %s setup %.3f ps, hold %.3f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts "eco_vt: $swapped gates swapped"
if {[llength [find_timing_paths -path_delay min -slack_max 0]] > 0} {
  error "eco_vt: hold misses remain"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
