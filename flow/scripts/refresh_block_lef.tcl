# A hardened block's abstract in the top's database, brought up to the block's final LEF
#
# The top is laid out on the partition's views of one run and signed off with the final partition's, whose
# threshold ECO may use SLVT cells. write_abstract_lef then adds obstructions on SLVTN and SLVTP over the whole
# block, and sign-off's macros check compares the LEF it is given with the one the top's layout was made with.
# This stage adds to the block's master in REFRESH_ODB the obstructions that REFRESH_LEF has and the master lacks.
# Anything else that differs (size, a pin's name, layer or shape, an obstruction the LEF no longer has) stops it:
# such a block needs the top laid out again. Implant obstructions change no routing at the top.
read_db $::env(REFRESH_ODB)
set db [ord::get_db]
set tech [$db getTech]
set name $::env(REFRESH_MASTER)
set master [$db findMaster $name]
if {$master eq "NULL"} {
  error "refresh_block_lef: no master $name in $::env(REFRESH_ODB)"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc to_dbu {value dbu} {
  return [expr {int(round($value * $dbu))}]
}

# The LEF's size, pin shapes and obstructions of the master
set file [open $::env(REFRESH_LEF)]
set text [read $file]
close $file
set in_macro 0
set section ""
set pin ""
set layer ""
set size ""
set lef_pins {}
set lef_obs {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
  if {[llength $words] == 0} {
    continue
  }
  set key [lindex $words 0]
  if {!$in_macro} {
    if {$key eq "MACRO" && [lindex $words 1] eq $name} {
      set in_macro 1
    }
    continue
  }
  switch -- $key {
    SIZE { set size [list [to_dbu [lindex $words 1] $dbu] [to_dbu [lindex $words 3] $dbu]] }
    PIN { set section pin; set pin [lindex $words 1] }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      set box [list $layer [to_dbu $x1 $dbu] [to_dbu $y1 $dbu] [to_dbu $x2 $dbu] [to_dbu $y2 $dbu]]
      if {$section eq "pin"} {
        lappend lef_pins [list $pin {*}$box]
      } elseif {$section eq "obs"} {
        lappend lef_obs $box
      } else {
        error "refresh_block_lef: RECT outside a PIN or OBS: $line"
      }
    }
    POLYGON { error "refresh_block_lef: polygons are not read: $line" }
    END {
      if {[lindex $words 1] eq $name} {
        break
      }
      if {$section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}
if {!$in_macro || $size eq ""} {
  error "refresh_block_lef: no MACRO $name with a SIZE in $::env(REFRESH_LEF)"
}

# The same from the database
if {$size ne [list [$master getWidth] [$master getHeight]]} {
  error "refresh_block_lef: size [$master getWidth] x [$master getHeight] in the database, $size in the LEF"
}
set db_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend db_pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax]]
    }
  }
}
set db_obs {}
foreach box [$master getObstructions] {
  lappend db_obs [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Supply pins of the abstract are left out of the comparison on both sides
set lef_signal_pins {}
foreach entry $lef_pins {
  if {[lindex $entry 0] ni {VDD VSS}} {
    lappend lef_signal_pins $entry
  }
}
if {[lsort $lef_signal_pins] ne [lsort $db_pins]} {
  error "refresh_block_lef: the pins of $name differ between the database and $::env(REFRESH_LEF)"
}
puts "refresh_block_lef: $name, [llength $db_pins] pin shapes the same"

set added 0
foreach box [lsort -unique $lef_obs] {
  if {$box in $db_obs} {
    continue
  }
  lassign $box layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "refresh_block_lef: no layer $layer_name in the technology"
  }
  odb::dbBox_create $master $layer $x1 $y1 $x2 $y2
  puts "refresh_block_lef: obstruction on $layer_name added"
  incr added
}
foreach box $db_obs {
  if {$box ni $lef_obs} {
    error "refresh_block_lef: the database's obstruction $box is not in $::env(REFRESH_LEF)"
  }
}
puts "refresh_block_lef: $added obstructions added"
write_db $::env(REFRESH_ODB)
