# Hold endpoints that repair_timing leaves short of its margin (RSZ-0064) get a delay cell straight ahead of
# their pin (a register's or a memory's), as the ECO notes of 'signoff help closing' describe (insert_buffer -load_pins). A cell goes in
# only where the pin's worst setup slack, over every corner, is at least the given room, so that no setup
# path is traded for hold. In v19eco, repair_timing stopped at -9.2 ps on u_desc_west.out_data[247], whose setup
# slack at SS was 116 ps in sign-off.
proc eco_hold_finish {cell rounds margin room prefix} {
  set added 0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    # The path ends are read in full first: an insertion updates timing and frees them.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [get_property $path endpoint]
      lappend ends [list [get_full_name $pin] [get_property $path slack]]
    }
    set inserted 0
    set skipped 0
    foreach end $ends {
      lassign $end name hold
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term]} {
        puts [format "eco_hold: round %d, %s left: hold %.1f ps, not a cell's pin" $round $name $hold]
        incr skipped
        continue
      }
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $room} {
        puts [format "eco_hold: round %d, %s left: hold %.1f ps, setup %s ps" $round $name $hold $setup]
        incr skipped
        continue
      }
      # odb keeps the brackets of bus names escaped
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
      if {$inst eq "NULL"} {
        error "eco_hold: no instance $inst_name"
      }
      lassign [$inst getLocation] x y
      # Without -buffer_name and -net_name, insert_buffer crashed (makeNewName, a null name)
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${prefix}_${round}_$inserted -net_name ${prefix}_net_${round}_$inserted
      incr inserted
    }
    puts "eco_hold: round $round, [llength $ends] endpoints within $margin ps of hold, $inserted delay cells\
      inserted, $skipped left"
    incr added $inserted
    if {$inserted == 0} {
      break
    }
  }
  return $added
}
