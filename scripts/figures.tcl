# Figures of one level's final database that sign-off does not measure, one 'FIGURE name value unit' line each
#
# Read latency is the bench's (FIGURE read_latency_cycles), and the IR split is ir_drop_pct in each level's
# build/signoff/NAME/report.json. The skew at port registers is the clocks check of sign-off.

# Targets
set slvt_limit 35.0
set channel_limit 10.0

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "figures: $name is not set"
  }
  return $default
}

proc figure {name value unit} {
  puts "FIGURE $name $value $unit"
}

set failed {}
proc judge {name value limit} {
  if {$value > $limit} {
    lappend ::failed "$name [format %.2f $value] over $limit"
  }
}

# Database
set odb_file [setting FIGURES_ODB]
set trial [setting FIGURES_TRIAL 0]
set root [file normalize [file join [file dirname [info script]] ..]]
if {![file exists $odb_file]} {
  error "figures: no database $odb_file"
}
set_thread_count 4
read_db $odb_file
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {pb_partition edremit_pb}} {
  error "figures: $odb_file holds $level, wanted pb_partition or edremit_pb"
}
set dbu [$block getDbUnitsPerMicron]
puts "figures: $level from $odb_file[expr {$trial ? ", TRIAL" : ""}]"

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Fill, decap and tap cells are left out, as in the final netlist.
proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Utilization
set core [$block getCoreArea]
set core_area [area $core]
set cell_area 0.0
set macro_area 0.0
set macro_core_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [area $box]}]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_core_area [expr {$macro_core_area + double($width) * $height / $dbu / $dbu}]
    }
    lappend macros $inst
    continue
  }
  if {[is_physical $master]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $size}]
  }
}
if {!$cells} {
  error "figures: $level holds no standard cell"
}
figure core_area [format %.1f $core_area] um2
figure std_cell_area [format %.1f $cell_area] um2
figure macro_area [format %.1f $macro_area] um2
figure utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %
figure std_cell_utilization [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_core_area)}]] %

# Threshold voltages
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure std_cells $cells cells
figure slvt_cells $slvt_cells cells
figure slvt_cell_share [format %.2f $slvt_share] %
figure slvt_area [format %.1f $slvt_area] um2
figure slvt_area_share [format %.2f [expr {100.0 * $slvt_area / $cell_area}]] %
judge slvt_cell_share $slvt_share $slvt_limit

if {$level eq "edremit_pb"} {
  # Partition instances, west to east
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pb_partition"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  set names [lmap inst $partitions {$inst getName}]
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
    error "figures: partitions from west to east are [expr {[llength $names] ? $names : {none}}], wanted u_part0 to u_part3"
  }

  # Channels between the partitions and to the die edge
  set die [$block getDieArea]
  set widest 0.0
  set channels {}
  for {set index 1} {$index < 4} {incr index} {
    set west [lindex $partitions $index-1]
    set east [lindex $partitions $index]
    lappend channels channel_[$west getName]_[$east getName] [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  }
  lappend channels channel_west_edge [expr {[[[lindex $partitions 0] getBBox] xMin] - [$die xMin]}]
  lappend channels channel_east_edge [expr {[$die xMax] - [[[lindex $partitions end] getBBox] xMax]}]
  set top_edge [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
  lappend channels channel_north_edge [expr {[$die yMax] - $top_edge}]
  foreach {name width} $channels {
    set width [expr {double($width) / $dbu}]
    figure $name [format %.3f $width] um
    set widest [expr {max($widest, $width)}]
    if {$width < 0} {
      lappend failed "$name is negative: the partitions overlap each other or the die edge"
    }
  }
  figure channel_widest [format %.3f $widest] um
  judge channel_widest $widest $channel_limit

  # Clock arrival at each partition's clock pin, slow corner, functional mode
  # The partition is its timing view here, so its registers see this arrival plus the insertion delay that
  # the view gives its clk pin (min_clock_tree_path to max_clock_tree_path).
  set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
  set libraries {}
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                        OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                        SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
      lappend libraries [file join $kit asap7sc7p5t_$group]
    }
  }
  lappend libraries [file join $kit fakeregfile_64x64.lib] [file join $kit fakeregfile_128x64.lib]
  lappend libraries [setting FIGURES_PART_LIB \
    [file join $root build pb_partition results asap7 pb_partition base pb_partition_slow.lib]]
  # The kit's cells carry timing groups on output pins, which the reader warns about once per cell.
  suppress_message STA 1212
  foreach library $libraries {
    if {![file exists $library]} {
      error "figures: no Liberty file $library"
    }
    read_liberty $library
  }

  set spef_file [setting FIGURES_SPEF [file rootname $odb_file].spef]
  if {[file exists $spef_file]} {
    read_spef $spef_file
  } elseif {$trial} {
    puts "figures: TRIAL, no $spef_file, so parasitics are estimated from placement"
    source [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 setRC.tcl]
    estimate_parasitics -placement
  } else {
    error "figures: no parasitics $spef_file; without them a run is a trial only (--trial, FIGURES_TRIAL=1)"
  }

  # Set before the SDC so that at_mean_arrival propagates the clocks, as at sign-off.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  source [file join $root constraints edremit_pb.sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Mean of the early and late arrival of the rising clock edge, as the port budgets count it
  proc pin_arrival {pin} {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { clk \^ \(clock prop} [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {![llength $times]} {
      error "figures: no propagated rise of clk reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
  }

  set mean [mean_clock_arrival clk]
  figure clock_arrival_top_registers [format %.1f $mean] ps
  set arrivals {}
  foreach inst $partitions {
    set arrival [pin_arrival [get_pins [$inst getName]/clk]]
    lappend arrivals $arrival
    figure clock_arrival_[$inst getName]_clk [format %.1f $arrival] ps
  }
  figure partition_clock_skew [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] ps
}

# Verdict
if {$trial} {
  puts "figures: TRIAL, not a sign-off result[expr {[llength $failed] ? ": [join $failed {, }]" : ""}]"
} elseif {[llength $failed]} {
  puts "figures: FAIL, [join $failed {, }]"
} else {
  puts "figures: PASS"
}
exit [expr {[llength $failed] ? 1 : 0}]
