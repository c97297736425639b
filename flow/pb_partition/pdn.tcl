# Partition power grid: M1 and M2 rails, M5 straps over cells and banks, M6 straps as the supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the supply pins, which the top joins from M7. The same strap geometry keeps the
# south pins on M5 and the descriptor pins on M6 off the straps.
lassign $::env(PART_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PART_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# The bank rails are on M4 across the whole macro. The core grid's M5 straps run over the banks and drop
# onto those rails, since a bank blocks only M1 to M4.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
