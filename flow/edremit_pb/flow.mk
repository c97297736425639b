# Top flow targets, ORFS runs into build/edremit_pb

TOP_MK := $(lastword $(MAKEFILE_LIST))
TOP_ROOT := $(abspath $(dir $(TOP_MK))/../..)
TOP_WORK ?= $(TOP_ROOT)/build/edremit_pb
TOP_VARIANT ?= base
TOP_THREADS ?= 4
TOP_RESULTS = $(TOP_WORK)/results/asap7/edremit_pb/$(TOP_VARIANT)

# The partition's views, from its own flow unless PART_VIEWS names another folder
PART_VIEWS ?= $(TOP_ROOT)/build/pb_partition/results/asap7/pb_partition/base

# DFFHQx4 has no scan twin, and the platform sets this list with '=', so it is given here. The platform's
# *xp* pattern also bars the kit's hold delay cells (HB1xp67 to HB4xp67), which hold repair needs in place
# of chains of BUFx2, so the pattern is written out by first letter without them.
TOP_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/edremit_pb/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
           NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
           PART_VIEWS=$(PART_VIEWS)
# Threshold flavours: the flow's stages use config.mk's list (LVT RVT); the ECO stages, the GDS merge and the
# hand-off may also meet SLVT cells from the threshold stage (at most 35% of cells, scripts/figures.sh), so they
# load its LEF, Liberty and GDS.
TOP_ECO_VT ?= LVT RVT SLVT
TOP_ORFS_ECO = $(TOP_ORFS) ASAP7_USE_VT='$(TOP_ECO_VT)'

.PHONY: edremit_pb-views edremit_pb-synth edremit_pb-netlist edremit_pb-floorplan edremit_pb-place edremit_pb-cts \
        edremit_pb-grt edremit_pb-route edremit_pb-final edremit_pb-bumps edremit_pb-congestion \
        edremit_pb-early edremit_pb-timing edremit_pb-picture edremit_pb-ci edremit_pb-clean

# The top needs the partition's abstract and its slow and fast timing views
edremit_pb-views:
	@for view in pb_partition.lef pb_partition_slow.lib pb_partition_fast.lib; do \
	  test -f $(PART_VIEWS)/$$view || { echo "edremit_pb: $(PART_VIEWS)/$$view is missing"; exit 1; }; \
	done

# Synthesis needs no partition views: without them the partition is a black box.
edremit_pb-synth:
	$(TOP_ORFS) synth

edremit_pb-floorplan: edremit_pb-views
	$(TOP_ORFS) floorplan

edremit_pb-place: edremit_pb-views
	$(TOP_ORFS) place

edremit_pb-cts: edremit_pb-views
	$(TOP_ORFS) cts

# Global route alone, so that detailed routing can run at another thread count
edremit_pb-grt: edremit_pb-views
	$(TOP_ORFS) grt

edremit_pb-route: edremit_pb-views
	$(TOP_ORFS) route

edremit_pb-final: edremit_pb-views
	$(TOP_ORFS) finish

# Bump feed points for the IR check, from the floorplan's M9 straps
edremit_pb-bumps:
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=$(TOP_ROOT)/signoff/edremit_pb.bumps.toml \
	  openroad -no_splash -exit -threads 2 $(TOP_ROOT)/flow/edremit_pb/bumps.tcl

# Global-route overflow of the placed design, before the clock tree
edremit_pb-congestion:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/edremit_pb/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion TOP_ODB=$(TOP_RESULTS)/3_place.odb

# Constraints of both modes on the synthesized netlist, as CI runs it
edremit_pb-netlist:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

edremit_pb-early: edremit_pb-netlist
	cd $(TOP_ROOT) && signoff run signoff/edremit_pb.toml --early $(TOP_RESULTS)/1_2_yosys.v -D part=$(PART_VIEWS) \
	  --out build/signoff/edremit_pb-early

# Placed timing at the slow corner
edremit_pb-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/edremit_pb/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed TOP_ODB=$(TOP_RESULTS)/3_place.odb

# Layout picture of the placed design
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(PART_VIEWS)/pb_partition.lef
edremit_pb-picture:
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_WORK)/edremit_pb_placed.def \
	  openroad -no_splash -exit -threads $(TOP_THREADS) $(TOP_ROOT)/flow/edremit_pb/picture.tcl
	TOP_DEF=$(TOP_WORK)/edremit_pb_placed.def TOP_PICTURE=$(TOP_WORK)/edremit_pb_placed.png \
	  TOP_LEFS="$(TOP_PICTURE_LEFS)" TOP_LAYER_PROPERTIES=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  klayout -zz -r $(TOP_ROOT)/flow/edremit_pb/picture.py

# What CI runs on every landing: the top is not placed there
edremit_pb-ci: edremit_pb-early

edremit_pb-clean:
	rm -rf $(TOP_WORK)/results/asap7/edremit_pb/$(TOP_VARIANT) \
	       $(TOP_WORK)/logs/asap7/edremit_pb/$(TOP_VARIANT) \
	       $(TOP_WORK)/reports/asap7/edremit_pb/$(TOP_VARIANT) \
	       $(TOP_WORK)/objects/asap7/edremit_pb/$(TOP_VARIANT)

# Timing ECO on a routed variant, into TOP_VARIANT, with the partition's script (see flow/pb_partition/flow.mk).
# Since v19 the top's routed setup is met and its last misses are hold misses, so the repair takes hold alone
# and keeps 5 ps of setup. Every signal net is rerouted: with only the changed nets rerouted (TOP_ECO_REROUTE =
# changed), v19eco2's detailed route stopped moving at 995 violations from its fifth iteration on, as the
# partition's p4eco did at 308 (runs/top-route-8.rst). With TOP_ECO_REROUTE = guides the global routes of
# the unchanged nets stay, and the detailed route starts from them as the flow's did (v19: clean after 14
# iterations, so the ECO's route may take up to 24). That costs a detailed route of the whole top (v19eco3: 1 h 05
# min at 12 threads, clean after fifteen iterations, runs/top-route-9.rst).
TOP_ECO_SOURCE ?= base
TOP_ECO_SIGNOFF ?=
TOP_ECO_REPAIR ?= -hold
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_SLEW_MARGIN ?= 5
# Nets of more than TOP_ECO_SLEW_LOADS loads whose slowest load reads over the slew limit less
# TOP_ECO_SLEW_SPLIT_MARGIN percent in the source's extraction are split into groups of at most
# TOP_ECO_SLEW_LOADS loads within TOP_ECO_SLEW_SPAN um, each with a buffer of its own (eco_slew.tcl). The margin
# covers the reroute: release run 3's net18701 read 309.5 ps in its base's extraction and 335.6 ps after the ECO
# (8.4% more). At 14% (275.2 ps) release run 3's partition has no such net (its slowest, net3720, reads 272.0 ps
# in the base's extraction and 251.1 ps in vt1's), so its ECOs are unchanged; the top splits four.
TOP_ECO_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_L
TOP_ECO_SLEW_LOADS ?= 12
TOP_ECO_SLEW_SPAN ?= 15
TOP_ECO_SLEW_SPLIT_MARGIN ?= 14
TOP_ECO_REROUTE ?= guides
TOP_ECO_ROUTE_END_ITERATION ?= 24
TOP_ECO_HOLD_CELL ?= HB2xp67_ASAP7_75t_R
TOP_ECO_HOLD_ROOM ?= 70
TOP_ECO_ROUTE_ROUNDS ?= 6
TOP_ECO_FROM = $(TOP_WORK)/results/asap7/edremit_pb/$(TOP_ECO_SOURCE)
TOP_ECO_SPEF_SLOW = $(if $(TOP_ECO_SIGNOFF),$(abspath $(TOP_ECO_SIGNOFF))/parasitics/SS.spef,$(TOP_ECO_FROM)/6_final.spef)
TOP_ECO_SPEF_FAST = $(if $(TOP_ECO_SIGNOFF),$(abspath $(TOP_ECO_SIGNOFF))/parasitics/FF.spef,$(TOP_ECO_FROM)/6_final.spef)

.PHONY: edremit_pb-eco
edremit_pb-eco: edremit_pb-views
	@test "$(TOP_VARIANT)" != "$(TOP_ECO_SOURCE)" || { echo "edremit_pb-eco: TOP_VARIANT must differ from $(TOP_ECO_SOURCE)"; exit 1; }
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_ECO_FROM)/1_2_yosys.v $(TOP_ECO_FROM)/1_2_yosys.sdc $(TOP_RESULTS)/
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(TOP_ECO_FROM) ECO_SPEF_SLOW=$(TOP_ECO_SPEF_SLOW) ECO_SPEF_FAST=$(TOP_ECO_SPEF_FAST) \
	  ECO_REPAIR='$(TOP_ECO_REPAIR)' ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_REROUTE=$(TOP_ECO_REROUTE) \
	  ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) ECO_SLEW_LOADS=$(TOP_ECO_SLEW_LOADS) ECO_SLEW_SPAN=$(TOP_ECO_SLEW_SPAN) \
	  ECO_SLEW_SPLIT_MARGIN=$(TOP_ECO_SLEW_SPLIT_MARGIN) \
	  ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) ECO_HOLD_ROOM=$(TOP_ECO_HOLD_ROOM) ECO_ROUTE_ROUNDS=$(TOP_ECO_ROUTE_ROUNDS) \
	  ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION)
	$(TOP_ORFS_ECO) do-6_report do-gds
	cp -p $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc

# Hold misses left after the ECO, from sign-off's extraction of TOP_VT_SOURCE: cells on the path take their
# slower threshold flavour, which keeps the wiring (eco_vt.tcl). v19eco3 missed hold at FF by 0.03 ps on one
# path after its reroute, and flat hold into the partitions by up to 1.0 ps, where its sign-off read 9.5 to
# 16.1 ps through the partition's view; so paths into a partition keep 20 ps (v19eco5, runs/top-route-9.rst).
# With TOP_VT_SETUP_MARGIN set, setup paths within it first take faster cells where hold keeps TOP_VT_HOLD_ROOM
# after the swap. Flat timing counts the top's port budgets from the mean clock arrival over every register,
# the partitions' included, which lay 6.8 ps later than the top's own on v19eco7 with pv3, so that
# desc_in_data[5] met setup at +6.1 ps in the top's sign-off and missed by 0.7 ps flat; v19eco8 and v19eco9 ran
# with a margin of 10 ps (runs/top-route-10.rst). The shift follows the layout: in run r3s at 10 ps, the flat
# run's reference register for the port budgets was clocked 14.1 ps after the top's at SS (592.1 against 578.0
# ps), and rd_ready into rd_data[495] met by 13.7 ps in the top's timing and missed by 0.4 ps flat
# (runs/release-3-slew.rst), so the margin is 16 ps. Setup into a partition's pins keeps TOP_VT_BLOCK_SETUP_MARGIN,
# since the partition's view leaves out its OCV derates: in release run 2, cfg_inject_pattern[11] into u_part0
# met by 41.6 ps through the final partition's view and missed by 5.7 ps flat (runs/release-2.rst, vt4).
TOP_VT_BLOCK_SETUP_MARGIN ?= 55
TOP_VT_SOURCE ?= eco
TOP_VT_SIGNOFF ?=
TOP_VT_SETUP_MARGIN ?= 16
TOP_VT_HOLD_ROOM ?= 3
TOP_VT_HOLD_MARGIN ?= 2
TOP_VT_BLOCK_MARGIN ?= 20
TOP_VT_SETUP_ROOM ?= 20
TOP_VT_ROUNDS ?= 5
# Drivers of pins over the slew limit take the faster flavour as well (release run 3: 38 pins over 320 ps at SS,
# 36 after the pass)
TOP_VT_SLEW ?= 1
TOP_VT_FROM = $(TOP_WORK)/results/asap7/edremit_pb/$(TOP_VT_SOURCE)

.PHONY: edremit_pb-eco-vt
edremit_pb-eco-vt: edremit_pb-views
	@test "$(TOP_VARIANT)" != "$(TOP_VT_SOURCE)" || { echo "edremit_pb-eco-vt: TOP_VARIANT must differ from $(TOP_VT_SOURCE)"; exit 1; }
	@test -n "$(TOP_VT_SIGNOFF)" || { echo "edremit_pb-eco-vt: TOP_VT_SIGNOFF names no sign-off extraction"; exit 1; }
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_VT_FROM)/1_2_yosys.v $(TOP_VT_FROM)/1_2_yosys.sdc $(TOP_RESULTS)/
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	  ECO_SOURCE=$(TOP_VT_FROM) ECO_SPEF_SLOW=$(abspath $(TOP_VT_SIGNOFF))/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(abspath $(TOP_VT_SIGNOFF))/parasitics/FF.spef ECO_VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) \
	  ECO_VT_BLOCKS=pb_partition ECO_VT_BLOCK_MARGIN=$(TOP_VT_BLOCK_MARGIN) \
	  ECO_VT_BLOCK_SETUP_MARGIN=$(TOP_VT_BLOCK_SETUP_MARGIN) \
	  ECO_VT_SETUP_ROOM=$(TOP_VT_SETUP_ROOM) ECO_VT_ROUNDS=$(TOP_VT_ROUNDS) \
	  ECO_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) ECO_VT_HOLD_ROOM=$(TOP_VT_HOLD_ROOM) ECO_VT_SLEW=$(TOP_VT_SLEW)
	$(TOP_ORFS_ECO) do-6_report do-gds
	cp -p $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc

# The top's GDS again, with the partition's layout from PART_VIEWS merged in, for a partition changed after the
# top was routed on its views (make signoff: the partition's ECO variant)
.PHONY: edremit_pb-gds
# The partition's master in the top's database takes the obstructions that the final partition's LEF adds (the
# SLVT implant layers after its threshold ECO), so that the layout is made with the LEF it is signed off with
# (refresh_block_lef.tcl; any other difference stops it).
edremit_pb-gds: edremit_pb-views
	mkdir -p $(TOP_WORK)/logs/asap7/edremit_pb/$(TOP_VARIANT)
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/refresh_block_lef.tcl RUN_LOG_NAME_STEM=6_0_refresh_lef \
	  REFRESH_ODB=$(TOP_RESULTS)/6_final.odb REFRESH_LEF=$(PART_VIEWS)/pb_partition.lef REFRESH_MASTER=pb_partition
	rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	$(TOP_ORFS_ECO) do-gds

# Hand-off set for chip integration, in HANDOFF_DIR/edremit_pb: the block's own abstract and timing models, each
# corner in a session of its own, the netlist, SPEF, GDS and the SDC of each mode, written and checked as for
# the partition (flow/pb_partition/flow.mk). The top's configuration names no typical corner, so its Liberty
# files are given here.
HANDOFF_DIR ?= $(TOP_ROOT)/build/handoff
TOP_HANDOFF = $(abspath $(HANDOFF_DIR))/edremit_pb
TOP_VIEW_SOURCE ?= 6_final
TOP_HANDOFF_ORFS = $(TOP_ORFS_ECO) LOG_DIR=$(TOP_HANDOFF)/logs REPORTS_DIR=$(TOP_HANDOFF)/logs \
                   OBJECTS_DIR=$(TOP_HANDOFF)/logs VIEW_SOURCE=$(TOP_VIEW_SOURCE) \
                   TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(REGFILE_LIBS) $(PART_VIEWS)/pb_partition_typ.lib'

.PHONY: edremit_pb-views-handoff edremit_pb-handoff-sdc edremit_pb-handoff

edremit_pb-views-handoff: edremit_pb-views
	@test -f $(PART_VIEWS)/pb_partition_typ.lib || { echo "edremit_pb: $(PART_VIEWS)/pb_partition_typ.lib is missing"; exit 1; }
	@for corner in slow typ fast; do \
	  $(TOP_HANDOFF_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/write_top_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_DIR=$(TOP_HANDOFF) || exit 1; \
	done

# The func sessions at the slow and fast corners also list the slack at each partition pin, for the check of
# the partition's timing model against the flat run.
edremit_pb-handoff-sdc: edremit_pb-views
	@test -f $(PART_VIEWS)/pb_partition_typ.lib || { echo "edremit_pb: $(PART_VIEWS)/pb_partition_typ.lib is missing"; exit 1; }
	@mkdir -p $(TOP_HANDOFF)/check
	@for mode in func shift; do for corner in slow typ fast; do \
	  pins=; \
	  if [ $$mode = func ] && [ $$corner != typ ]; then pins=$(TOP_HANDOFF)/check/partition_pins_$$corner.csv; fi; \
	  $(TOP_HANDOFF_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_write_$${mode}_$$corner CORNERS=$$corner HANDOFF_STEP=write HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(TOP_HANDOFF)/edremit_pb_$${mode}_$$corner.sdc HANDOFF_PIN_CSV=$$pins \
	    HANDOFF_SLACK_CSV=$(TOP_HANDOFF)/check/flow_$${mode}_$$corner.csv || exit 1; \
	  $(PYTHON) $(TOP_ROOT)/scripts/handoff_sdc_check.py plain $(TOP_HANDOFF)/edremit_pb_$${mode}_$$corner.sdc || exit 1; \
	  $(TOP_HANDOFF_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_check_$${mode}_$$corner CORNERS=$$corner HANDOFF_STEP=check HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(TOP_HANDOFF)/edremit_pb_$${mode}_$$corner.sdc \
	    HANDOFF_SLACK_CSV=$(TOP_HANDOFF)/check/handoff_$${mode}_$$corner.csv || exit 1; \
	done; done
	$(PYTHON) $(TOP_ROOT)/scripts/handoff_sdc_check.py compare --dir $(TOP_HANDOFF)/check --level edremit_pb \
	  --table $(TOP_HANDOFF)/check/compare.rst

# The GDS is the flow's 6_final.gds, which holds the partitions' layout from PART_VIEWS. SPEF as for the partition.
edremit_pb-handoff: edremit_pb-views-handoff edremit_pb-handoff-sdc
	cp -p $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/edremit_pb.v
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/edremit_pb.gds
	for corner in slow typ fast; do cp -p $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/edremit_pb_$$corner.spef; done

# Routing repair on a routed variant, into TOP_VARIANT: the nets of the source's remaining routing violations,
# and the signal nets with a pin within DRC_REPAIR_MARGIN of one, are routed again, then ORFS's final report and
# GDS. DRC_REPAIR_FROM names the source's results folder.
# Its one run, on release run 1 (3,223 nets), was stopped in the first iteration: after the incremental global
# route the detailed router read every net's guides (760,033) and worked through the whole die as in a full
# route (runs/release-1.rst).
DRC_REPAIR_FROM ?= $(TOP_WORK)/results/asap7/edremit_pb/base
DRC_REPAIR_MARGIN ?= 3
DRC_REPAIR_ITERATIONS ?= 20

.PHONY: edremit_pb-drc-repair
edremit_pb-drc-repair: edremit_pb-views
	@test "$(abspath $(DRC_REPAIR_FROM))" != "$(abspath $(TOP_RESULTS))" || { echo "edremit_pb-drc-repair: TOP_VARIANT must differ from the source"; exit 1; }
	mkdir -p $(TOP_RESULTS)
	cp -p $(DRC_REPAIR_FROM)/1_2_yosys.v $(DRC_REPAIR_FROM)/1_2_yosys.sdc $(TOP_RESULTS)/
	cp -p $(DRC_REPAIR_FROM)/6_final.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/drc_repair.tcl RUN_LOG_NAME_STEM=6_0_drc_repair \
	  DRC_REPAIR_SOURCE=$(abspath $(DRC_REPAIR_FROM)) \
	  DRC_REPAIR_SOURCE_REPORT=$(abspath $(DRC_REPAIR_FROM))/../../../../reports/asap7/edremit_pb/$(notdir $(DRC_REPAIR_FROM))/5_route_drc.rpt \
	  DRC_REPAIR_MARGIN=$(DRC_REPAIR_MARGIN) DRC_REPAIR_ITERATIONS=$(DRC_REPAIR_ITERATIONS)
	$(TOP_ORFS_ECO) do-6_report do-gds
	cp -p $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
