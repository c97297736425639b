# Before the tree: clock wire parasitics, and memories off the tree

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and up, where M5 has 19, so
# with the default the builder sizes and buffers for a far slower wire than it gets.
set_wire_rc -clock -layer M5

# The builder gives macros a tree of their own. Where that clocks them far from the flops that feed and
# read them, the memories named in CTS_DETACHED_MASTERS leave the tree here and join the nearest leaf net
# of the register tree once it is built (post_cts.tcl).
set ::detached_clock_pins {}
set block [ord::get_db_block]
set detached_masters [expr {[info exists ::env(CTS_DETACHED_MASTERS)] ? $::env(CTS_DETACHED_MASTERS) : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $detached_masters [$master getName]] < 0} {
    continue
  }
  # clock pins by name: clk on the banks, rclk and wclk on the register files
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::detached_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::detached_clock_pins] memory clock pins taken off the tree"
