# Before the tree: memories off the tree

# Clock wires keep the platform's estimate (51 ohm/um). With M5's 19 ohm/um the routed e4302c9 partition's
# port registers were 28 ps from their mean in the estimate and 56 ps in sign-off's extraction. With the
# platform's figure the same tree read 57 ps.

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
