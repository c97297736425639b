# Routing repair on a routed database, written as the fill stage of a new variant

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(DRC_REPAIR_SOURCE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the detailed router's last violations, and the boxes around them
set report [open $::env(DRC_REPAIR_SOURCE_REPORT)]
set text [read $report]
close $report
set margin [expr {round($::env(DRC_REPAIR_MARGIN) * $dbu)}]
set nets {}
set boxes {}
set pattern {srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)}
foreach {all sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  # the report escapes brackets as the database does, so the line is split without list parsing
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.*)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "drc_repair: no net $name"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
    [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
}
set violating [dict size $nets]
if {$violating == 0} {
  error "drc_repair: no violation read from $::env(DRC_REPAIR_SOURCE_REPORT)"
}

# Signal nets with a pin in a box give the violating nets room. Clock nets keep their wires unless they
# violate themselves, since a rerouted leaf can come out far longer (runs/part-eco-2.rst).
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set inside 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {[$bbox xMax] >= $bx0 && [$bbox xMin] <= $bx1 && [$bbox yMax] >= $by0 && [$bbox yMin] <= $by1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
puts "drc_repair: $violating nets in [llength $boxes] violations, [dict size $nets] nets rerouted with a margin of $::env(DRC_REPAIR_MARGIN) um"

# New guides for the rerouted nets, with the level's layer ranges and adjustments
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_drc_repair.rpt

# Detailed route of the nets without wires
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DRC_REPAIR_ITERATIONS) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "drc_repair: the design has unrouted nets"
}
set drc_file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "drc_repair: [regexp -all -line {^violation type:} [read $drc_file]] routing violations left"
close $drc_file

global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
