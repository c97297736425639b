# Placement density capped over the APB area

# Release run 1's detailed route left 42 of its 54 violations in a 20 um square of the strip (x = 220 to
# 240 um, y = 40 to 60 um), mostly M2 and M3 shorts among the APB register file's counters, their hold
# buffers, the gated pclk tree and the bus repeaters, all close to pin access. The global placer keeps the
# density under this blockage's figure. The detailed placer would take it as a hard blockage, so buses.tcl
# removes it right after global placement.
create_blockage -region $::env(TOP_SPREAD_REGION) -max_density $::env(TOP_SPREAD_DENSITY)
