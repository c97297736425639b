# Top flow settings, by stage

export PLATFORM = asap7
export DESIGN_NAME = edremit_pb
export DESIGN_NICKNAME = edremit_pb

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/edremit_pb
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Sources
# The partitions come in as macros from their own database, so their RTL is left out here.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pkg/pb_pkg.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_regfile_64x64.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_regfile_128x64.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_sync.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/part/pb_desc_stage.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/edremit_pb.sdc

# Macros: the partition's abstract and timing views, and the register files. Without the partition's
# views (as in CI, where the partition is placed but not finished) only synthesis runs, with the
# partition a black box that takes its ports from its RTL.
PART_VIEWS ?= $(PROJECT_ROOT)/build/pb_partition/results/asap7/pb_partition/base
REGFILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
ifneq ($(wildcard $(PART_VIEWS)/pb_partition.lef),)
PART_LEF = $(PART_VIEWS)/pb_partition.lef
PART_SLOW_LIB = $(PART_VIEWS)/pb_partition_slow.lib
PART_FAST_LIB = $(PART_VIEWS)/pb_partition_fast.lib
# The partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds
else
# The front end elaborates the whole partition before it makes it a black box, so it reads all of its
# RTL, and the bank macro's Liberty.
export VERILOG_FILES += $(PROJECT_ROOT)/rtl/wrap/pb_sram_256x64.sv \
                        $(filter-out %/pb_desc_stage.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv)))
export SYNTH_BLACKBOXES = pb_partition
PART_BLACK_BOX_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PART_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIBS) $(PART_SLOW_LIB) $(PART_BLACK_BOX_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: setup at SS, hold at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(PART_FAST_LIB)

# Threshold voltages as in the partition: the first gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT

# Synthesis
# The stock adder map gives slow FA/HA chains on this kit, and the generic ABC pass in 'synth' only
# blurs what the Liberty mapping sees.
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 833
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/canonicalize.tcl

# Floorplan
# The outline follows the partition's abstract: four partitions in a row with their channels, the
# descriptor stage columns at both ends, and the strip of top logic and register files below.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export TOP_MARGIN = 2.16
# At 70 um the strip overflowed in global routing after the tree, above the link banks (v8: 65 after 30 rounds; v11: 46).
export TOP_STRIP = 80
export TOP_CHANNEL = 5
export TOP_END_COLUMN = 6
export TOP_NORTH_MARGIN = 2.16
export TOP_INGRESS_WIDTH = 40
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export TOP_M5_STRAPS = 0.12 0.072 5.4
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(TOP_FLOW)/rows.tcl

# Power grid
# The supply check runs after detailed placement, once the tie cells that floorplan repair left off the
# rows are legal.
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Wire estimates scaled to the extraction (layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export TOP_WIRE_CAP_SCALE = 1.4

# Slew and capacitance repair keeps 20% in hand, for the spread of the extraction over the estimate
# (a quarter of the sampled v12 nets came out over 1.7 times their estimate).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing layers: signals on M1 to M7, M8 and M9 for power only
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
# Timing-critical nets first in the congestion rounds, and on the low-resistance layers. Without this, v14's
# route reached no overflow by detours: the broadcast's first hop of bit 308 took 117 um of M2 and 121 um of
# M3 for an 89 um span (674 ps edge at u_part1), and the merge hops 455 ps edges.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose
export ENABLE_RESISTANCE_AWARE = 1
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# Detailed routing stops after 16 iterations: v14b went from 41,493 violations to 54 in 17, then took about six
# minutes an iteration for two or three each (ORFS's default end is 64). What is left stands in 5_route_drc.rpt
# and fails sign-off's drc, which then lists it.
export DETAILED_ROUTE_END_ITERATION = 16

# Placement
# Routability-driven inflation diverged twice on the strip (overflow stuck near 0.6, then GPL-0305), so the
# placer spreads by density alone and global routing judges the congestion.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# apb_region.tcl places the APB register file's logic in a region of its own (TOP_APB_REGION, x0 y0 x1 y1 in
# um), south of the merge band under u_part2, where v15's and v16's detailed routes failed to converge. In v17
# (230 32 300 62) the APB logic left the band, but the read return's entries and multiplexer moved up beneath
# the merge registers, and the detailed route had 6,219 violations after five iterations against v16's 2,048
# (runs/top-route-7.rst). So the region is not set, and PRE_GLOBAL_PLACE_TCL runs density.tcl instead.
export TOP_APB_REGION = 230 32 300 62
export TOP_APB_DEPTH = 8
# The placer's density is capped at 10% over the merge stage's band under u_part2 and u_part3 (density.tcl,
# removed again by buses.tcl before the merge cells are placed there), so that other logic stays out of the rows
# beneath the merge registers, where v16's and v17's detailed routes failed to converge. In v19 the band held 7
# to 33% after placement (v16: 47 to 72%), and global routing had no overflow after 4 extra rounds and 30% less
# guide area there (runs/top-route-7.rst); the detailed route with it has not been run.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/density.tcl
export TOP_SPREAD_REGION = 180 66 365 80
export TOP_SPREAD_DENSITY = 10
# density.tcl caps the placer's density over a region. Over the APB area (205 35 245 65 at 40%) it moved the
# cluster west in v15, and that run's detailed route converged more slowly, so it is not used there.
# Write broadcast and merge chain placed and buffered by script (buses.tcl), then the scan chains
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/buses.tcl
export TOP_BUS_REPEATER = BUFx6f_ASAP7_75t_L
export TOP_BUS_SOURCE_INVERTER = INVx8_ASAP7_75t_L
# the partitions' placement halo, which the bus rows keep clear of
export TOP_BUS_CLEARANCE = 2
export TOP_BUS_MERGE_ROWS = 40
export TOP_BUS_BROADCAST_ROWS = 100
export TOP_SCAN_FIRST = 24
export TOP_SCAN_CHAINS = 16
export TOP_SCAN_MAX_LENGTH = 1000
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_place.tcl

# Clock tree
# The builder would give the register files a macro tree of their own, clocked apart from the flops in
# the strip around them, so they leave the tree while it is built and hang afterwards on a buffer of their
# own beside the input of the nearest register leaf. The partitions leave it as well and get their own branch, padded to the top's
# register latency less the partition's own insertion delay (pb_partition_slow.latency in its views),
# and so do the descriptor columns.
# The port budgets follow the tree, so the post-tree hook reads the SDC again, ahead of repair. It takes
# the SDC's path from PART_SDC_FILE, since SDC_FILE is unset at that stage.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export CTS_DETACHED_MASTERS = fakeregfile_64x64 fakeregfile_128x64
export CTS_DETACHED_DRIVER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_CLOCK_BRANCH_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_BRANCH_DELAY = BUFx4_ASAP7_75t_L
export TOP_CLOCK_BRANCH_TOLERANCE = 10
export TOP_CLOCK_BRANCH_MAX_DELAYS = 24
export TOP_CLOCK_DELAY_STEP = 22
export TOP_CLOCK_REPEATER_STEP = 70
export TOP_CLOCK_COLUMN_LEVELS = 3
export TOP_CLOCK_REGISTER_ROOT = clkbuf_regs_0_clk
export PART_VIEWS
export PART_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Release run 1 read the queue manager's lookup_first at -59.2 ps in sign-off, where the global route's repair
# had ended at -20.7 ps worst, so the repairs after the tree and after global routing keep 30 ps of setup in hand.
export SETUP_SLACK_MARGIN = 30
# Leaves of port registers more than 15 ps from their mean are moved up the tree or delayed (port_skew.tcl).
# On the e4302c9 placement this took the worst leaf from 57 to 31 ps at the platform's clock wire estimate.
export PORT_SKEW_LIMIT = 15
export PORT_SKEW_DELAY = BUFx2_ASAP7_75t_L
export PORT_SKEW_ROUNDS = 20

# Final report: M8 and M9 need a resistance for the grid analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
