# Registers far from their leaf buffer, moved to the nearest leaf of the same tree (post_cts.tcl)

# The tree builder clusters sinks within CTS_CLUSTER_DIAMETER, but a leaf can still keep a register far
# from its buffer. In release run 1, u_desc_stage.out_data[56] sat 39.5 um (Manhattan) from the buffer of
# clknet_leaf_32_clk_regs, 20 um beyond the leaf's other 29 sinks, and came out 43.0 ps after the port
# registers' mean at SS (limit 41.65 ps): the worst port-register skew and the worst clock slew at TT
# (54.4 ps) of the partition. A flop more than 'reach' um from its leaf buffer is moved to the leaf net
# of the same tree whose buffer is nearest, if that one is within the reach. The leaves of a tree are the
# nets clknet_leaf_<n>_<root>, so gated and ungated trees stay apart.
proc leaf_reach_repair {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  # Leaf buffers by tree
  set drivers {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend drivers $root [list $net $x $y]
      }
    }
  }
  set moved 0
  set left 0
  dict for {root leaves} $drivers {
    foreach leaf $leaves {
      lassign $leaf net dx dy
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance <= $reach} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $leaves {
          lassign $other other_net ox oy
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq "" || $best_distance > $reach} {
          puts [format "leaf_reach: %s left on %s, %.1f um, no leaf within %.1f um" [$inst getName] \
            [$net getName] [expr {double($distance) / $dbu}] $reach_um]
          incr left
          continue
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "leaf_reach: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
          [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
        incr moved
      }
    }
  }
  puts "leaf_reach: $moved registers moved, $left left beyond $reach_um um"
}
