# Scan flops: every plain flop becomes its SDFH twin, with SE on scan_en

# scan_replace crashes on this kit, so each flop is replaced in the database: same name, same nets, and
# SE on scan_en. SI stays open until the chains are stitched after global placement. SDFH has only QN
# and computes QN = !(SE ? SI : D), so it drops in for DFFHQN. Any other sequential cell has no
# twin here (no asynchronous reset, negative edge or latch) and stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 930 "scan_swap: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    utl::error FLW 931 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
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
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orientation
    $scan setOrigin $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH flops"
