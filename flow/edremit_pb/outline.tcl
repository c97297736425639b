# Top outline from the partition's abstract

# From west to east: a column for the descriptor input stage, four partitions with their channels, and a
# column for the output stage. Below the partitions runs the strip of top logic and register files, and a
# narrow margin stays above them. The core is a whole number of sites wide and of rows high.
source [file join [file dirname [info script]] geometry.tcl]

set margin $::env(TOP_MARGIN)
set master [top_partition_master]
set part_width [top_um [$master getWidth]]
set part_height [top_um [$master getHeight]]
set origins [top_partition_origins $margin $margin]
lassign [lindex $origins 3] east_x part_y

set core_width [top_round_up [expr {$east_x + $part_width + $::env(TOP_END_COLUMN) - $margin}] 0.054]
set core_height [top_round_up [expr {$part_y + $part_height + $::env(TOP_NORTH_MARGIN) - $margin}] 0.27]
set x1 [format %.3f [expr {$margin + $core_width}]]
set y1 [format %.3f [expr {$margin + $core_height}]]
set ::env(CORE_AREA) "$margin $margin $x1 $y1"
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

set channel [expr {[lindex $origins 1 0] - [lindex $origins 0 0] - $part_width}]
puts "outline: partition [format %.3f $part_width] x [format %.3f $part_height] um, channels [format %.3f $channel] um"
puts "outline: partitions at y [format %.3f $part_y], x [join [lmap origin $origins {format %.3f [lindex $origin 0]}] {, }]"
puts "outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
