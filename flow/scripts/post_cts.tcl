# After the tree: port budgets against the built tree, then setup and hold repair

# Memories back on the tree, each on the nearest leaf net that clocks flops
set block [ord::get_db_block]
foreach pin $::detached_clock_pins {
  lassign $pin iterm root_name
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }

  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net of $root_name for [[$iterm getInst] getName]"
  }
  set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
  puts [format "post_cts: %s clocked from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] $microns]

  # A register file's clock pins take 25 fF each. Hung on the leaf itself, two register files and 30 flops
  # on one BUFx24 gave 137 ps clock edges at TT and the worst VSS drop of the top (release run 1), so each
  # memory gets a driver of its own beside its clock pins, fed from the leaf buffer's input.
  if {![info exists ::env(CTS_DETACHED_DRIVER)]} {
    $iterm connect $best
    continue
  }
  set memory [[$iterm getInst] getName]
  if {![info exists ::detached_drivers($memory)]} {
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf_buffer [$driver getInst]
      }
    }
    if {[$leaf_buffer findITerm A] eq "NULL"} {
      error "post_cts: the leaf $best of $memory is not driven by a buffer"
    }
    set leaf_input [[$leaf_buffer findITerm A] getNet]
    set index [array size ::detached_drivers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DETACHED_DRIVER)] \
      clkbuf_memory_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf_input
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set ::detached_drivers($memory) $net
    puts "post_cts: $memory clocked by clkbuf_memory_$index from [$leaf_input getName]"
  }
  $iterm connect $::detached_drivers($memory)
}
if {[array exists ::detached_drivers]} {
  global_connect
}

# Last branch buffers beside their leaves
if {[info exists ::env(CTS_BRANCH_PLACE)]} {
  source [file join [file dirname [info script]] branch_place.tcl]
  set split_span [expr {[info exists ::env(CTS_BRANCH_SPLIT)] ? $::env(CTS_BRANCH_SPLIT) : 1e9}]
  branch_place_repair $::env(CTS_BRANCH_PLACE) $split_span
}

# Port registers near their mean arrival, with the platform's clock wire estimate
if {[info exists ::env(PORT_SKEW_LIMIT)]} {
  source [file join [file dirname [info script]] port_skew.tcl]
  set_propagated_clock [all_clocks]
  port_skew_repair $::env(PORT_SKEW_LIMIT) $::env(PORT_SKEW_DELAY) $::env(PORT_SKEW_ROUNDS)
}

# Registers far from their leaf buffer onto a nearer leaf of the same tree, after port_skew.tcl, which judges
# whole leaves by their mean. Not set at either level: in p8, p8b and p8c it left timing and skew worse
# (runs/part-clock-2.rst).
if {[info exists ::env(CTS_LEAF_REACH)]} {
  source [file join [file dirname [info script]] leaf_reach.tcl]
  leaf_reach_repair $::env(CTS_LEAF_REACH)
}

# Port registers near their mean again, on global routing
if {[info exists ::env(PORT_SKEW_ROUTED_LIMIT)]} {
  source [file join [file dirname [info script]] port_skew_routed.tcl]
  port_skew_routed_repair $::env(PORT_SKEW_ROUTED_LIMIT) $::env(PORT_SKEW_DELAY) $::env(PORT_SKEW_ROUNDS)
}

# The budgets count from the mean clock arrival at the registers, which is known only now. The flow's
# SDC_FILE is unset at this stage, so the SDC comes by a variable of its own.
set ::clock_tree_built 1
uplevel #0 [list source $::env(PART_SDC_FILE)]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
