# Timing ECO on a routed database, written as the fill stage of a new variant

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source [file join [file dirname [info script]] eco_flavours.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The platform's *xp* pattern bars the kit's hold delay cells too. Synthesis would take them as plain
# buffers, so they are freed here only, for the ECO's hold repair.
if {[info exists ::env(ECO_FREE_CELLS)] && $::env(ECO_FREE_CELLS) ne ""} {
  unset_dont_use $::env(ECO_FREE_CELLS)
}
set block [ord::get_db_block]

# Extracted parasitics, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Nets that repair changes are estimated from their Steiner trees, and the others keep their extracted
# parasitics. Without a source the resizer gave the changed nets no wire at all (EST-0027), and read setup
# as met where sign-off would not. The global routes of a routed database are incomplete, so buffering
# from them stops (RSZ-0074).
est::set_parasitics_src placement

# Constraints against the built tree
# The SDC comes after the parasitics, because the port budgets count from the mean clock arrival, and
# that must be the extracted one, as in sign-off. The flow's mode leaves scan_en free, so scan paths are
# repaired as well.
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Pins of every signal net, with each instance's master and place, so that a net whose pins were changed,
# swapped or moved can be found after repair and legalisation
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

eco_report before

# Repair
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# A register farther than ECO_LEAF_REACH um from its clock leaf buffer moves to the nearest leaf of its tree
# (leaf_reach.tcl). In the partition this is u_desc_stage.out_data[56], 39.5 um from its buffer and the one
# port register over the skew limit in release run 1 and p7. In the flow (p8c) the move changed the whole tree
# that followed; here the tree stays as routed.
if {[info exists ::env(ECO_LEAF_REACH)] && $::env(ECO_LEAF_REACH) ne ""} {
  source [file join [file dirname [info script]] leaf_reach.tcl]
  leaf_reach_repair $::env(ECO_LEAF_REACH)
}

# With ECO_REROUTE = all, every net is routed globally afresh after the repair. Otherwise the incremental
# route starts here and takes the changed nets at its end. The source's route.guide cannot seed it: after
# read_guides, global_route -end_incremental stopped with GRT-0265 (a guide segment that is not a line or a
# via). On the top, repair_timing during the incremental route stopped with GRT-0703.
# With ECO_REROUTE = guides, the global routes stay as well: the incremental route gives the changed nets
# new ones, and every signal net, clock nets included, loses its wires after it, so that the detailed route
# starts as the flow's own did, from the same guides, with the new cells in place.
set reroute_mode changed
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set reroute_mode $::env(ECO_REROUTE)
}
if {$reroute_mode ni {changed all guides}} {
  error "eco: ECO_REROUTE must be changed, all or guides, not '$reroute_mode'"
}
set reroute_all [expr {$reroute_mode eq "all"}]
if {!$reroute_all} {
  global_route -start_incremental
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# Nets that repair_design leaves over the slew limit by their extracted parasitics have their loads divided
# among new buffers (eco_slew.tcl)
source [file join [file dirname [info script]] eco_slew.tcl]
eco_slew_split $::env(ECO_SLEW_BUFFER) $::env(ECO_SLEW_LOADS) $::env(ECO_SLEW_SPAN) $::env(ECO_SLEW_SPLIT_MARGIN) \
  eco_slew_$::env(FLOW_VARIANT)

# ECO_REPAIR = none leaves repair_timing out, so that only eco_hold.tcl inserts delay cells. In pe2 the hold
# repair's first iterations took wr_data_q[92] from -3.9 ps to above its 5 ps margin with no cell added or
# resized, and neither it nor eco_hold.tcl then put a cell on that path, which sign-off read at -3.6 ps after
# the route (runs/part-eco-4.rst); the parasitics of nets whose trial edits were undone were not traced.
if {$::env(ECO_REPAIR) ne "none"} {
  repair_timing {*}$::env(ECO_REPAIR) -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose
}

# Endpoints that repair_timing left short of hold get a delay cell ahead of their data pin (eco_hold.tcl)
if {[info exists ::env(ECO_HOLD_CELL)] && $::env(ECO_HOLD_CELL) ne ""} {
  source [file join [file dirname [info script]] eco_hold.tcl]
  set hold_cells [eco_hold_finish $::env(ECO_HOLD_CELL) 3 $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_ROOM) \
    eco_hold_$::env(FLOW_VARIANT)]
  puts "eco: $hold_cells delay cells ahead of hold endpoints"
}

eco_report repaired

# Legalise only new and resized cells
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $added cells added, $resized resized, [llength $locked] held in place"

# Wires of changed nets, or of every signal net but the unchanged clock nets with ECO_REROUTE = all
# Rerouting only the changed nets of the partition's base run left 308 violations that 60 more iterations did
# not move (shorts and spacing beside the west inputs and the bank clock gates), where its full route had
# none; so the partition reroutes every signal net from the new guides.
set rerouted 0
# Clock nets keep their wires unless their pins changed. p5eco rerouted them with the rest, and the leaf net
# under clkbuf_2_0__f_clk_regs came out with 95 ps of wire delay (p5: 56 ps), which took setup at SS from
# +5.2 ps in the ECO's session to -100.7 ps in the final report.
dict for {name terms} [net_pins $block] {
  set unchanged [expr {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms}]
  if {$unchanged && (!$reroute_all || [[$block findNet $name] getSigType] eq "CLOCK")} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to reroute"

# The session reads no FASTROUTE_TCL, so the layer ranges and adjustments come here. v12eco, routed afresh
# without them, had 124 clock pins over the clock slew limit; which layers its clock nets took was not traced.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

if {$reroute_all} {
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}
# v19eco2's route of the changed nets alone went from 0 to 995 violations within its first iteration, and its
# track assignment took every net's guide (761,612 guides), so the router laid new wires beside the kept ones.
if {$reroute_mode eq "guides"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed more nets destroyed, their global routes kept"
}

# Detailed route
# An ECO route can stop with DRT-1231 (a pin without access point) on a net that was not changed, in any
# iteration. The wires of each net named are destroyed too and the route runs again, up to ECO_ROUTE_ROUNDS
# times. v19eco and v19eco2 stopped on the same register pins far from any new cell; pin_access run in the
# session before the route gave every standard-cell pin an access point, so the pins cannot be found ahead.
set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  set end_iteration $::env(ECO_ROUTE_END_ITERATION)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $end_iteration -verbose 1]
set route_rounds 1
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $route_rounds >= $::env(ECO_ROUTE_ROUNDS)} {
    error $message
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: route round $route_rounds stopped at $pin, wires of [$net getName] destroyed"
  }
  incr route_rounds
}

# Rerouted long nets can break antenna rules again, so repair and route until they pass.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
# The router ends at its last iteration with violations left, and the flow goes on to GDS: stop here.
set drc_file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  # Kept for a further route from where this one ended; the flow does not go on from it.
  write_db $::env(RESULTS_DIR)/6_0_eco_unclean.odb
  error "eco: $violations routing violations remain ($::env(REPORTS_DIR)/5_route_drc.rpt)"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
