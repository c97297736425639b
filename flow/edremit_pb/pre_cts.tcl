# Before the tree: the shared settings, and the partitions and descriptor columns off the tree

source [file join [file dirname [info script]] .. scripts pre_cts.tcl]

# The builder balances macros on a tree of their own against the registers, and with the partitions'
# insertion delay it put a delay chain at the root of the register tree (v4: top registers at 650 to
# 1,100 ps). It also clocked the descriptor columns at the die's west and east ends 50 to 150 ps after
# the strip. The partitions and both columns leave the tree here and get branches of their own
# afterwards (post_cts.tcl).
set ::partition_clock_pins {}
set ::column_clock_pins {west {} east {}}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "pb_partition"} {
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins $iterm
    $iterm disconnect
  } elseif {[regexp {^u_desc_(west|east)[./]} $name -> side] && [regexp {^(SDF|DFF)} $master]} {
    set iterm [$inst findITerm CLK]
    dict lappend ::column_clock_pins $side $iterm
    $iterm disconnect
  }
}
if {[llength $::partition_clock_pins] != 4} {
  error "pre_cts: [llength $::partition_clock_pins] partition clock pins, 4 expected"
}
puts "pre_cts: 4 partition clock pins, [llength [dict get $::column_clock_pins west]] west and\
  [llength [dict get $::column_clock_pins east]] east descriptor registers taken off the tree"
