# Partition flow settings, by stage

export PLATFORM = asap7
export DESIGN_NAME = pb_partition
export DESIGN_NICKNAME = pb_partition

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW := $(PROJECT_ROOT)/flow/pb_partition
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Sources
PART_RTL ?= $(PROJECT_ROOT)/rtl/part
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pkg/pb_pkg.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_sram_256x64.sv \
                       $(PROJECT_ROOT)/rtl/wrap/pb_clock_gate.sv \
                       $(sort $(wildcard $(PART_RTL)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pb_partition.sdc
export PART_SDC_FILE = $(SDC_FILE)

# Banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners: setup at SS, hold at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages: the first gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT

# Synthesis
# The stock adder map gives slow FA/HA chains on this kit, and the generic ABC pass in 'synth' only
# blurs what the Liberty mapping sees. Synthesis is flat: with the modules kept, the partition had
# 7% more cells and its decoder's worst path to the response register had 92 ps less slack after
# placement (1.6 against 93.5 ps).
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 833
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PART_UTILIZATION = 52
export PART_SOUTH_BAND = 20
# Gap between stacked banks, ten M4 tracks
export PART_BANK_GAP = 0.48
export PART_MARGIN = 2.16

# Macro placement
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
# Strap width, spacing, pitch and offset of the first strap's centre from the core edge. The pins and the
# east bank column keep clear of them. At an offset of 2.7 the west column's pin edge (16.72) is clear too.
export PDN_TCL = $(PART_FLOW)/pdn.tcl
# At a 5.4 um pitch the static drop was 1.48% against the partition's 0.5% share, worst at a clock buffer
# between the straps, so both layers run at 2.7 um.
export PART_M5_STRAPS = 0.12 0.072 2.7 2.7
export PART_M6_STRAPS = 0.288 0.096 2.7 0.513
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# Routing layers: signals on M1 to M6, so the top keeps M7 and up
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
# The placer's congestion estimate kept it in routability passes for minutes, while global routing of
# the same placement had no overflow on any layer, so placement is driven by timing only.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PART_SCAN_CHAINS = 6
export PART_SCAN_MAX_LENGTH = 1000
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_place.tcl

# Clock tree
# The banks stay on the builder's macro tree: in a trial it clocked them within 40 ps of the flops on
# either side (397 against 365 ps at the slow corner), and the ungated register tree, which is all they
# could join, has its leaves at the south edge. The port budgets follow the tree, so the SDC is read again
# once it is built, ahead of repair.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# Leaf clusters of at most 25 um: with the builder's 50 um, a leaf of port registers along the south edge
# was clocked 67 ps after the mean at the fast corner, and its input paths then had no room between hold
# and setup (hold stuck at -25.7 ps after global routing).
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# branch_place.tcl (CTS_BRANCH_PLACE, and CTS_BRANCH_SPLIT for a split, in um) would move the tree's last
# branch buffers to the median of their leaves. Moved alone (p9d), the branch over the south port band took
# the worst port leaf after port_skew.tcl from 56.1 to 19.7 ps, but hold at global routing read -29.8 ps
# against p7's -17.9 ps, on wr_data registers of a leaf that it left 60 ps of wire away at FF. Split in two
# (p9e), it left a port leaf 92.7 ps from the mean (runs/part-clock-3.rst). It is not set.
# Leaves of port registers more than 15 ps from their mean are moved up the tree or delayed (port_skew.tcl).
# On the e4302c9 placement this took the worst leaf from 57 to 31 ps at the platform's clock wire estimate.
# leaf_reach.tcl (CTS_LEAF_REACH, in um) would move a flop that lies farther than that from its leaf buffer to
# the nearest leaf of its tree. In release run 1 one port register 39.5 um from its buffer gave the worst
# port-register skew (43.0 ps). With it moved alone (p8c, 35 um) the routed tree had 36 port registers over the
# limit (worst bank_addr_q[0], 45.5 ps), and setup and hold were worse (runs/part-clock-2.rst). It is not set.
export PORT_SKEW_LIMIT = 15
export PORT_SKEW_DELAY = BUFx2_ASAP7_75t_L
export PORT_SKEW_ROUNDS = 60

# Slew repair over-fixes by 40%. Global routing's estimate of a long net falls well short of the routed
# wire: the mask registers' 53-load net passed repair with a 20% margin (p2) and read 363 ps against the
# kit's 320 ps in sign-off's extraction; with no margin (e4302c9) a 63-load net read 386 ps.
export SLEW_MARGIN = 40

# Global routing: slew is repaired once more after the timing repair (post_grt.tcl), which in release run 1
# left one net with 5 pins over the limit
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl

# Finishing: the kit's fakeram has no layout
export GDS_ALLOW_EMPTY = fake.*
