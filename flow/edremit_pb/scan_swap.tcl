# Scan flops: plain flops become their SDFH twins with SE on scan_en, except in synchronizers

# The partition's swap stops at any flop without a twin, and the top has two kinds that stay as they are:
# the asynchronously reset first stages of the reset synchronizers (no SDFH has a reset), and both flops
# of every two-flop synchronizer (pb_sync: meta and q), so that no chain runs through a first stage and
# the synchronizer keeps its plain structure. All others are DFFHQN and become SDFH in place: same name,
# same nets, same placement. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 980 "scan_swap: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Synchronizer flops, by the register names inside pb_sync
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.meta(\$.*)?$} [$inst getName] -> path]} {
    dict set synchronizers $path 1
  }
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.(meta|q)(\$.*)?$} $name -> path] && [dict exists $synchronizers $path]} {
    lappend kept $name
    continue
  }
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    utl::error FLW 981 "scan_swap: $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  set orientation [$inst getOrient]
  lassign [$inst getOrigin] x y
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orientation
    $scan setOrigin $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH flops, [llength $kept] synchronizer flops kept as they are"
foreach name [lsort $kept] {
  puts "scan_swap: kept $name"
}
