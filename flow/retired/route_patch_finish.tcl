# Not run by the build or CI: release run 3's metal patch of the top's ECO route, which its layout alone needed.
# It runs at commit 16062a2 as 'make edremit_pb-eco-patch' (flow/edremit_pb/flow.mk there).
# After route_patch.py: the detailed router's design rule check around each patched net (the box of its pins and
# moved points, and PATCH_CHECK_MARGIN um), then the ECO's own end (fill, supplies, SDC), written as the fill stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(PATCH_CHECK_MARGIN) * $dbu)}]

set points [open $::env(PATCH_POINTS)]
set lines [split [string trim [read $points]] "\n"]
close $points
if {[llength $lines] == 0} {
  error "route_patch: no patched net in $::env(PATCH_POINTS)"
}
set checked 0
set found 0
foreach line $lines {
  set name [lindex [regexp -all -inline {\S+} $line] 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "route_patch: no routed net $name"
  }
  # The box of the net's pins and of its moved points (the wire's own box is not reachable from Tcl)
  lassign [lrange [regexp -all -inline {\S+} $line] 1 2] old_x new_x
  set xs [list $old_x $new_x]
  set ys {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    lappend xs [$pin xMin] [$pin xMax]
    lappend ys [$pin yMin] [$pin yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x0 [expr {[lindex $xs 0] - $margin}]
  set y0 [expr {[lindex $ys 0] - $margin}]
  set x1 [expr {[lindex $xs end] + $margin}]
  set y1 [expr {[lindex $ys end] + $margin}]
  set report $::env(REPORTS_DIR)/5_route_patch_drc_$checked.rpt
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts [format "route_patch: %s: %d violations in (%.3f %.3f) - (%.3f %.3f) um" $name $count \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  incr found $count
  incr checked
}
if {$found > 0} {
  error "route_patch: $found violations left around the patched nets"
}
if {![design_is_routed]} {
  error "route_patch: the design has unrouted nets"
}

# Fill, supplies and SDC, as at the end of eco.tcl, whose SDC takes the port budgets from the extracted clock
# arrival of the ECO's source
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(PATCH_SPEF_SLOW)
read_spef -corner fast $::env(PATCH_SPEF_FAST)
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
