# Flat timing of edremit_pb through its four partition instances, one mode and one corner per sta session

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} {
  error "flat_timing: FLAT_MODE is $mode, wanted func or shift"
}
if {$corner ni {slow fast}} {
  error "flat_timing: FLAT_CORNER is $corner, wanted slow or fast"
}
set trial [setting FLAT_TRIAL 0]
set root [file normalize [file join [file dirname [info script]] ..]]
set part_netlist [setting FLAT_PART_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_spef [setting FLAT_PART_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set ports_csv [setting FLAT_PORTS_CSV]
sta::set_thread_count [setting FLAT_THREADS 4]

puts "flat: mode $mode, corner $corner[expr {$trial ? ", TRIAL" : ""}]"
puts "flat: top $top_netlist"
puts "flat: partition $part_netlist"
foreach file [list $part_netlist $top_netlist] {
  if {![file exists $file]} {
    error "flat_timing: no netlist $file"
  }
}

# Liberty, one corner
# The kit's cells carry timing groups on output pins, which the reader warns about once per cell. Path
# searches warn that clk and pclk have no common period, which the SDC's crossing bounds already cover.
suppress_msg 1212 1010
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                      OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
                      SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
    lappend libraries [file join $kit asap7sc7p5t_$group]
  }
}
# The SRAM models have one typical view, which serves both corners.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries [file join $kit $macro.lib]
}

# The kit's clock gates make one clock arc conditional on (ENA) + (!ENA * SE). With scan_en held at 1 in
# shift, that condition leaves every gated register without a rising clock edge, so the sequential files are
# read from copies without it, as sign-off reads them.
set mended [file join [file dirname $ports_csv] liberty_$corner]
file mkdir $mended
foreach library $libraries {
  if {![file exists $library]} {
    error "flat_timing: no Liberty file $library"
  }
  if {[string match *_SEQ_* [file tail $library]]} {
    set file [open $library]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
      error "flat_timing: no clock gate arc to mend in $library"
    }
    set library [file join $mended [file tail $library]]
    set file [open $library w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $library
}

# Netlists, linked through the hierarchy
read_verilog $top_netlist
read_verilog $part_netlist
link_design edremit_pb

# Partition instances and the cells of each level
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pb_partition"} {
    lappend instances [get_full_name $cell]
  }
}
set instances [lsort $instances]
if {$instances ne {u_part0 u_part1 u_part2 u_part3}} {
  error "flat_timing: the top holds pb_partition as [expr {[llength $instances] ? $instances : {no instance}}], wanted u_part0 to u_part3"
}
set unlinked {}
set leaves_of [dict create top {}]
foreach instance $instances {
  dict set leaves_of $instance {}
}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set leaf [$leaves next]
  set name [get_full_name $leaf]
  if {[$leaf liberty_cell] eq "NULL"} {
    lappend unlinked "$name ([get_name [$leaf cell]])"
  }
  set owner [lindex [split $name /] 0]
  if {$owner ni $instances} {
    set owner top
  }
  dict lappend leaves_of $owner $leaf
}
$leaves finish
if {[llength $unlinked]} {
  error "flat_timing: [llength $unlinked] instances have no Liberty cell or netlist, first [lrange $unlinked 0 3]"
}
foreach instance $instances {
  set count [llength [dict get $leaves_of $instance]]
  if {!$count} {
    error "flat_timing: $instance holds no cell; the partition netlist may be a stub"
  }
  puts "flat: $instance holds $count cells"
}

# Parasitics, the top's and then each instance's
# The top's SPEF must come first. Read after an instance's, its nets at the partition pins would replace
# the instance's and leave the loads inside without parasitics.
set missing {}
foreach {file path} [list $top_spef "" $part_spef u_part0 $part_spef u_part1 $part_spef u_part2 $part_spef u_part3] {
  set label [expr {$path eq "" ? "top" : $path}]
  if {![file exists $file]} {
    lappend missing $label
    continue
  }
  # A SPEF that names another divider keeps slashes as part of its names, so the reader must split on its own.
  if {[catch {exec grep -m1 {^\*DIVIDER} $file} line]} {
    error "flat_timing: $file has no *DIVIDER line"
  }
  sta::set_path_divider [lindex $line 1]
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
  puts "flat: parasitics of $label from $file"
}
if {[llength $missing]} {
  if {!$trial} {
    error "flat_timing: no parasitics for [join $missing {, }] ([lsort -unique [list $top_spef $part_spef]]); without them a run is a trial only (--trial, FLAT_TRIAL=1)"
  }
  puts "flat: TRIAL, no parasitics for [join $missing {, }], so these wires are timed as ideal"
}

# Constraints of the top, with the mode from the environment
# Set before the SDC so that at_mean_arrival propagates the clocks and counts the port budgets from the mean
# arrival at the registers, as at sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source [file join $root constraints edremit_pb.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The partition's SDC derates the banks by 10% since they have a typical view only. The top's SDC can't
# name them, so the same derate is set here.
set banks [get_lib_cells -quiet */fakeram_256x64]
if {![llength $banks]} {
  error "flat_timing: no Liberty view of fakeram_256x64 is loaded"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# Clock arrival
# Flat, the mean that the top's budgets count from includes the partitions' registers, which the top's own
# sign-off leaves out.
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "flat: $clock budgets count from $pin, [format %.1f [mean_clock_arrival $clock]] ps mean arrival"
}

# Rising edge of clk at a pin, midway between early and late
proc clock_arrival {pin} {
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
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    set owner [lindex [split [get_full_name $pin] /] 0]
    dict lappend arrivals [expr {$owner in $instances ? $owner : "top"}] $arrival
  }
}
foreach owner [concat top $instances] {
  if {![dict exists $arrivals $owner]} {
    error "flat_timing: clk reaches no register of $owner"
  }
  set times [dict get $arrivals $owner]
  puts [format "flat: clk at the registers of %s, %d pins: mean %.1f ps, from %.1f to %.1f ps" $owner [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# A report's text, with any error passed on
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# Parasitic annotation
# An output that drives nothing (a dummy load of the tree builder) has no net to annotate, so it is left out.
proc drives_load {pin} {
  set found 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      set found 1
    }
  }
  $connected finish
  return $found
}

set report [captured {report_parasitic_annotation -report_unannotated}]
set counted {}
set listed {bare 0 partial 0}
set unloaded 0
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
    set section [expr {$partly eq "" ? "bare" : "partial"}]
    dict set counted $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$section eq "bare" && $pin ne "NULL" && ![drives_load $pin]} {
      incr unloaded
    }
    dict incr listed $section
  } elseif {![regexp {^(  \S+)?$} $line]} {
    error "flat_timing: unread line in report_parasitic_annotation: $line"
  }
}
if {[dict size $counted] != 2 || [dict get $counted bare] != [dict get $listed bare]
    || [dict get $counted partial] != [dict get $listed partial]} {
  error "flat_timing: report_parasitic_annotation gave [dict size $counted] counts for the [dict get $listed bare] and [dict get $listed partial] drivers it listed"
}
set bare [expr {[dict get $listed bare] - $unloaded}]
set partial [dict get $listed partial]
puts "flat: $bare drivers without parasitics, $partial with some loads without, $unloaded unloaded outputs left out"
if {$bare + $partial > 0 && !$trial} {
  error "flat_timing: $bare drivers have no parasitics and $partial have some loads without"
}

# Whole design
set sides [dict get {slow {max min} fast {min}} $corner]
set check_of {max setup min hold}
set failed {}
foreach side $sides {
  set check [dict get $check_of $side]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  puts "flat: $check WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $count endpoints failing"
  if {$worst < 0} {
    lappend failed "$check WNS [format %.1f $worst] ps"
  }
}

# Clocked and constrained endpoints
# A register that no clock reaches, or an endpoint without a check, would drop out of every figure here.
set report [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
set shown 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) (.*)\.$} $line -> finding]} {
    puts "flat: $finding"
    lappend failed $finding
    set shown 0
  } elseif {[string trim $line] ne "" && [incr shown] <= 5} {
    puts "flat:   [string trim $line]"
  }
}

# Worst slack of the paths that start and end in the given cells and ports
proc worst_between {side from to} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# Worst slack through each partition pin: over the loads inside for an input, outside for an output.
# A clock pin is left out, because the slack along a tree is that of the paths which it launches.
proc pin_slacks {instance side} {
  set found {}
  foreach pin [get_pins $instance/*] {
    set input [expr {[get_property $pin direction] eq "input"}]
    set worst ""
    set clock 0
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq ""} {
      dict set found [get_name $pin] [list [expr {$input ? "input" : "output"}] ""]
      continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_load] || [$load is_hierarchical]} {
        continue
      }
      set inside [string match $instance/* [get_full_name $load]]
      if {$inside != $input} {
        continue
      }
      if {[sta::is_clock $load]} {
        set clock 1
      }
      set slack [get_property $load slack_$side]
      if {[string is double -strict $slack] && ![string match -nocase *inf* $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    $connected finish
    if {!$clock} {
      dict set found [get_name $pin] [list [expr {$input ? "input" : "output"}] $worst]
    }
  }
  return $found
}

# Paths by instance: inside it, into it, out of it, and those of the top alone
set top_cells [concat [all_inputs -no_clocks] [dict get $leaves_of top]]
set top_ends [concat [all_outputs] [dict get $leaves_of top]]
set ports {}
puts "flat: worst slack (ps) by instance"
puts [format "flat:   %-8s %-6s %10s %10s %10s" instance check inside into "out of"]
foreach side $sides {
  set check [dict get $check_of $side]
  foreach instance $instances {
    set cells [dict get $leaves_of $instance]
    set inside [worst_between $side $cells $cells]
    set into ""
    set out ""
    dict for {pin entry} [pin_slacks $instance $side] {
      lassign $entry direction slack
      dict set ports $pin direction $direction
      dict set ports $pin $check $instance $slack
      set way [expr {$direction eq "input" ? "into" : "out"}]
      if {$slack ne "" && ([set $way] eq "" || $slack < [set $way])} {
        set $way $slack
      }
    }
    puts [format "flat:   %-8s %-6s %10s %10s %10s" $instance $check [show $inside] [show $into] [show $out]]
  }
  puts [format "flat:   %-8s %-6s %10s" top $check [show [worst_between $side $top_cells $top_ends]]]
}

# Port table, by bus over the four instances
set buses {}
dict for {pin entry} $ports {
  set bus [regsub {\[\d+\]$} $pin {[*]}]
  dict set buses $bus direction [dict get $entry direction]
  dict set buses $bus bits [expr {[dict exists $buses $bus bits] ? [dict get $buses $bus bits] + 1 : 1}]
  foreach side $sides {
    set check [dict get $check_of $side]
    foreach instance $instances {
      set slack [dict get $entry $check $instance]
      set key [list $check $instance]
      if {$slack ne "" && (![dict exists $buses $bus $key] || $slack < [dict get $buses $bus $key])} {
        dict set buses $bus $key $slack
      }
    }
  }
}

file mkdir [file dirname $ports_csv]
set csv [open $ports_csv w]
puts $csv "# Generated by scripts/flat_timing.tcl: mode $mode, corner $corner[expr {$trial ? ", TRIAL without parasitics for [join $missing { }]" : ""}]"
puts $csv "# Worst slack (ps) of the paths through each partition port bus, blank where no path is timed"
puts $csv "port,direction,bits,check,worst_ps,worst_instance,[join [lmap instance $instances {string cat $instance _ps}] ,]"
set rows {}
foreach bus [lsort -dictionary [dict keys $buses]] {
  foreach side $sides {
    set check [dict get $check_of $side]
    set worst ""
    set where ""
    set values {}
    foreach instance $instances {
      set key [list $check $instance]
      set slack [expr {[dict exists $buses $bus $key] ? [dict get $buses $bus $key] : ""}]
      lappend values [expr {$slack eq "" ? "" : [format %.1f $slack]}]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set where $instance
      }
    }
    set shown [expr {$worst eq "" ? "" : [format %.1f $worst]}]
    puts $csv [join [list $bus [dict get $buses $bus direction] [dict get $buses $bus bits] $check $shown $where {*}$values] ,]
    if {$worst ne ""} {
      lappend rows [list $worst $bus $check $where]
    }
  }
}
close $csv
puts "flat: port table in $ports_csv"
foreach side $sides {
  set check [dict get $check_of $side]
  puts "flat: worst partition ports, $check"
  foreach row [lrange [lsort -real -index 0 [lsearch -all -inline -index 2 $rows $check]] 0 7] {
    lassign $row worst bus - where
    puts [format "flat:   %-24s %10.1f  %s" $bus $worst $where]
  }
}

# Worst paths
foreach side $sides {
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Worst path of the given search, over all path groups
proc worst_end {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Banks and register files on a path, whose Liberty views are typical only
proc typical_only {end} {
  set macros {}
  foreach pin [[$end path] pins] {
    set cell [get_name [[$pin instance] cell]]
    if {$cell in {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}} {
      lappend macros $cell
    }
  }
  return [join [lsort -unique $macros] " "]
}

proc point_name {end side} {
  set pin [expr {$side eq "start" ? [get_property $end startpoint] : [get_property $end endpoint]}]
  return [get_full_name $pin]
}

# Worst path into, inside and out of each instance, in full in the report and in a line each in the table.
# Into and out of count the paths through the instance's own pins, the clock pin aside, so a path from one
# partition to the next is out of the first and into the second.
set paths_stem [file rootname $ports_csv]_paths
set report [open $paths_stem.rpt w]
puts $report "Generated by scripts/flat_timing.tcl: mode $mode, corner $corner[expr {$trial ? ", TRIAL" : ""}]"
set table [open $paths_stem.csv w]
puts $table "# Generated by scripts/flat_timing.tcl: mode $mode, corner $corner[expr {$trial ? ", TRIAL without parasitics for [join $missing { }]" : ""}]"
puts $table "instance,way,check,slack_ps,startpoint,endpoint,typical_only"
foreach side $sides {
  set check [dict get $check_of $side]
  foreach instance $instances {
    set cells [dict get $leaves_of $instance]
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {[get_name $pin] eq "clk"} {
        continue
      }
      lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
    }
    foreach {way search} [list into [list -through $inputs] inside [list -from $cells -to $cells] \
                              "out of" [list -through $outputs]] {
      set end [worst_end $side {*}$search]
      if {$end eq ""} {
        puts $table "$instance,$way,$check,,,,"
        continue
      }
      puts $table [format "%s,%s,%s,%.1f,%s,%s,%s" $instance $way $check [get_property $end slack] \
        [point_name $end start] [point_name $end end] [typical_only $end]]
      puts $report "\n$instance, worst $check path $way\n"
      puts $report [captured {sta::report_path_end $end}]
    }
  }
  # The top's own paths, whose port budgets count from the mean clock arrival over every register of the flat
  # design, the partitions' included, where the top's sign-off sees its own registers only
  set end [worst_end $side -from $top_cells -to $top_ends]
  if {$end eq ""} {
    puts $table "top,alone,$check,,,,"
  } else {
    puts $table [format "top,alone,%s,%.1f,%s,%s,%s" $check [get_property $end slack] [point_name $end start] \
      [point_name $end end] [typical_only $end]]
    puts $report "\ntop, worst $check path of the top alone\n"
    puts $report [captured {sta::report_path_end $end}]
  }
}
close $table
close $report
puts "flat: worst paths by instance in $paths_stem.rpt and $paths_stem.csv"

# Worst path through each port bus of each instance, with the typical-only macros on it
if {[setting FLAT_BUS_PATHS 0]} {
  set table [open [file rootname $ports_csv]_buses.csv w]
  puts $table "# Generated by scripts/flat_timing.tcl: mode $mode, corner $corner, worst path through each bus"
  puts $table "port,check,instance,worst_ps,pin,typical_only"
  foreach side $sides {
    set check [dict get $check_of $side]
    foreach instance $instances {
      set worst_of {}
      dict for {pin entry} [pin_slacks $instance $side] {
        set slack [lindex $entry 1]
        set bus [regsub {\[\d+\]$} $pin {[*]}]
        if {$slack ne "" && (![dict exists $worst_of $bus] || $slack < [lindex [dict get $worst_of $bus] 0])} {
          dict set worst_of $bus [list $slack $pin]
        }
      }
      foreach bus [lsort -dictionary [dict keys $worst_of]] {
        lassign [dict get $worst_of $bus] slack pin
        set end [worst_end $side -through [sta::find_pin $instance/$pin]]
        set macros [expr {$end eq "" ? "" : [typical_only $end]}]
        puts $table [format "%s,%s,%s,%.1f,%s,%s" $bus $check $instance $slack $instance/$pin $macros]
      }
    }
  }
  close $table
  puts "flat: bus paths in [file rootname $ports_csv]_buses.csv"
}

# Verdict
if {$trial} {
  puts "flat: TRIAL, not a sign-off result[expr {[llength $failed] ? ": [join $failed {, }]" : ""}]"
} elseif {[llength $failed]} {
  puts "flat: FAIL, [join $failed {, }]"
} else {
  puts "flat: PASS"
}
exit [expr {[llength $failed] ? 1 : 0}]
