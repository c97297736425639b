# Placement region for the APB register file's logic, before global placement
#
# Since the read return's merge register stage (v15 on), the detailed route fails to converge where the APB
# cluster meets the merge stage's registers and gates under u_part2 (x = 200 to 240 um, y = 60 to 80 um;
# runs/top-route-6.rst, design review C13). The APB logic is kept in TOP_APB_REGION (x0 y0 x1 y1 in um), south
# of the merge band and nearer the APB pins at the die's south edge. A cell belongs to the APB logic if it is
# named under u_apb_regs or lies in the input cone of such cells, through unnamed logic and the resizer's
# buffers that drive APB cells only, at most TOP_APB_DEPTH cells deep.

proc apb_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    return 0
  }
  # Cells that synthesis and repair left without a hierarchical name
  return [regexp {^(_[0-9]+_|place[0-9]+|rebuffer[0-9]+|wire[0-9]+|split[0-9]+|load_slew[0-9]+|max_cap[0-9]+|max_length[0-9]+)$} \
    [$inst getName]]
}

proc apb_cells {block depth} {
  set seen {}
  set front {}
  foreach inst [$block getInsts] {
    if {[string match u_apb_regs.* [$inst getName]] && ![$inst isFixed]} {
      dict set seen [$inst getName] $inst
      lappend front $inst
    }
  }
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          set driver [$other getInst]
          set name [$driver getName]
          if {[dict exists $seen $name] || ![apb_is_logic $driver]} {
            continue
          }
          # Only logic that feeds the APB cells alone: the response and error buses also reach the merge
          # stage, whose placement buses.tcl does by script
          set shared 0
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $seen [[$load getInst] getName]]} {
              set shared 1
              break
            }
          }
          if {$shared} {
            continue
          }
          dict set seen $name $driver
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_APB_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block apb_region]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
# The placers take a region's members from the groups on it
set group [odb::dbGroup_create $region apb_group]
set cells [apb_cells $block $::env(TOP_APB_DEPTH)]
set area 0.0
foreach inst $cells {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "apb_region: %d cells, %.0f um2, in x = %s to %s um, y = %s to %s um (%.0f um2)" [llength $cells] $area \
  $x0 $x1 $y0 $y1 [expr {($x1 - $x0) * ($y1 - $y0)}]]
