# Wire estimates: the platform's figures, with the capacitance scaled to the extraction

# On the routed v12 top, sign-off's extraction gave the nets of 40 um and more 1.37 times the capacitance
# of the placement estimate (median of 300 nets), and the partition buses up to twice. Repair then saw the
# broadcast and merge nets as short enough, so every estimate here carries TOP_WIRE_CAP_SCALE.
source $::env(PLATFORM_DIR)/setRC.tcl

set cap_scale $::env(TOP_WIRE_CAP_SCALE)
set metre [sta::distance_ui_sta 1.0]
set scene [lindex [sta::scenes] 0]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * $metre}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * $metre * $cap_scale}]]
  set_layer_rc -layer $layer_name -resistance $resistance -capacitance $capacitance
}
set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $metre}]]
set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $metre * $cap_scale}]]
set_wire_rc -signal -resistance $resistance -capacitance $capacitance

# Clock wires as routed on M5 rather than the platform's 51 ohm/um. In v12 the padding brought every
# branch to 653 ps in that estimate, and sign-off then read the top's registers at 558.6 ps but the
# partitions' port registers at 607 to 624 ps, because the builder's wire-heavy tree was overestimated
# more than the partition branch of large repeaters.
set_wire_rc -clock -layer M5
