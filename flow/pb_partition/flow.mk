# Partition flow targets, ORFS runs into build/pb_partition

PART_MK := $(lastword $(MAKEFILE_LIST))
PART_ROOT := $(abspath $(dir $(PART_MK))/../..)
PART_WORK ?= $(PART_ROOT)/build/pb_partition
PART_VARIANT ?= base
PART_THREADS ?= 8
PART_RESULTS = $(PART_WORK)/results/asap7/pb_partition/$(PART_VARIANT)

# DFFHQx4 has no scan twin, and the platform sets this list with '=', so it is given here.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Threshold flavours: the flow's stages use config.mk's list (LVT RVT); the ECO stages, and every session that
# reads a database they wrote, may also use SLVT (eco_vt.tcl; at most 35% of cells, scripts/figures.sh), so they
# load its LEF, Liberty and GDS.
PART_ECO_VT ?= LVT RVT SLVT

PART_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_ROOT)/flow/pb_partition/config.mk \
            WORK_HOME=$(PART_WORK) FLOW_VARIANT=$(PART_VARIANT) \
            NUM_CORES=$(PART_THREADS) DONT_USE_CELLS='$(PART_DONT_USE)' \
            $(if $(PART_RTL),PART_RTL=$(PART_RTL))
PART_ORFS_ECO = $(PART_ORFS) ASAP7_USE_VT='$(PART_ECO_VT)'

.PHONY: pb_partition-views pb_partition-synth pb_partition-floorplan pb_partition-place pb_partition-cts \
        pb_partition-route pb_partition-final pb_partition-check pb_partition-early \
        pb_partition-ci pb_partition-timing pb_partition-clean pb_partition-port-slack

pb_partition-synth:
	$(PART_ORFS) synth

pb_partition-floorplan:
	$(PART_ORFS) floorplan

pb_partition-place:
	$(PART_ORFS) place

pb_partition-cts:
	$(PART_ORFS) cts

pb_partition-route:
	$(PART_ORFS) route

pb_partition-final:
	$(PART_ORFS) finish

# Hand-off views: abstract, netlist, and a timing model for each corner, each in a session of its own
PART_VIEW_SOURCE ?= 6_final
pb_partition-views:
	@for corner in slow typ fast; do \
	  $(PART_ORFS_ECO) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SOURCE=$(PART_VIEW_SOURCE) || exit 1; \
	done

# Floorplan and scan targets on the placed database
pb_partition-check:
	$(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(PART_RESULTS)/3_place.odb

# Constraints and taps before routing
pb_partition-early:
	cd $(PART_ROOT) && signoff run signoff/pb_partition.toml --early $(PART_RESULTS)/3_place.odb \
	  --out build/signoff/pb_partition-early

# What CI runs on every landing
pb_partition-ci: pb_partition-place
	$(MAKE) --no-print-directory -f $(PART_MK) pb_partition-check pb_partition-early

# Placed timing at the slow corner
pb_partition-timing:
	$(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed CHECK_ODB=$(PART_RESULTS)/3_place.odb

pb_partition-clean:
	rm -rf $(PART_WORK)/results/asap7/pb_partition/$(PART_VARIANT) \
	       $(PART_WORK)/logs/asap7/pb_partition/$(PART_VARIANT) \
	       $(PART_WORK)/reports/asap7/pb_partition/$(PART_VARIANT) \
	       $(PART_WORK)/objects/asap7/pb_partition/$(PART_VARIANT)

# Worst slack through each port bus of the routed partition alone, slow and fast, for the budget record
pb_partition-port-slack:
	@for corner in slow fast; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/scripts/port_slack.tcl RUN_LOG_NAME_STEM=port_slack_$$corner \
	    CORNERS=$$corner PORT_SLACK_CSV=$(PART_WORK)/port_slack_$(PART_VARIANT)_$$corner.csv || exit 1; \
	done

# Timing ECO on a routed variant, into PART_VARIANT: repair with extracted parasitics of each corner, route
# the changed nets, then ORFS's final report and GDS. Sign-off's parasitics are read when PART_ECO_SIGNOFF
# names its output folder, else the source's own 6_final.spef, which is the same extraction.
# The session reads the source's slack within 1 ps of sign-off, so the margins only cover the estimated
# wires of the changed nets (p4eco2, rerouted in full, read setup 2.8 ps and hold 4.2 ps worse at sign-off).
# The kit's hold delay cells are free for the repair. The session repairs hold only, as the top's does: with
# setup repair beside the incremental global route of the guides mode, the resizer stopped (RSZ-0074, p7eco),
# and the threshold stage below takes setup (runs/part-eco-3.rst).
PART_ECO_SOURCE ?= base
PART_ECO_SIGNOFF ?=
PART_ECO_REPAIR ?= -hold
PART_ECO_SETUP_MARGIN ?= 5
PART_ECO_HOLD_MARGIN ?= 5
PART_ECO_SLEW_MARGIN ?= 5
# Nets of more than PART_ECO_SLEW_LOADS loads whose slowest load reads over the slew limit less
# PART_ECO_SLEW_SPLIT_MARGIN percent in the source's extraction are split into groups of at most
# PART_ECO_SLEW_LOADS loads within PART_ECO_SLEW_SPAN um, each with a buffer of its own (eco_slew.tcl). The margin
# covers the reroute: release run 3's net18701 read 309.5 ps in its base's extraction and 335.6 ps after the ECO
# (8.4% more). At 14% (275.2 ps) release run 3's partition has no such net (its slowest, net3720, reads 272.0 ps
# in the base's extraction and 251.1 ps in vt1's), so its ECOs are unchanged; the top splits four.
PART_ECO_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_L
PART_ECO_SLEW_LOADS ?= 12
PART_ECO_SLEW_SPAN ?= 15
PART_ECO_SLEW_SPLIT_MARGIN ?= 14
PART_ECO_FREE_CELLS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
PART_ECO_REROUTE ?= guides
PART_ECO_ROUTE_ROUNDS ?= 6
PART_ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
PART_ECO_HOLD_ROOM ?= 25
PART_ECO_LEAF_REACH ?= 35
PART_ECO_FROM = $(PART_WORK)/results/asap7/pb_partition/$(PART_ECO_SOURCE)
PART_ECO_SPEF_SLOW = $(if $(PART_ECO_SIGNOFF),$(abspath $(PART_ECO_SIGNOFF))/parasitics/SS.spef,$(PART_ECO_FROM)/6_final.spef)
PART_ECO_SPEF_FAST = $(if $(PART_ECO_SIGNOFF),$(abspath $(PART_ECO_SIGNOFF))/parasitics/FF.spef,$(PART_ECO_FROM)/6_final.spef)

.PHONY: pb_partition-eco
pb_partition-eco:
	@test "$(PART_VARIANT)" != "$(PART_ECO_SOURCE)" || { echo "pb_partition-eco: PART_VARIANT must differ from $(PART_ECO_SOURCE)"; exit 1; }
	mkdir -p $(PART_RESULTS)
	cp -p $(PART_ECO_FROM)/1_2_yosys.v $(PART_ECO_FROM)/1_2_yosys.sdc $(PART_RESULTS)/
	$(PART_ORFS_ECO) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(PART_ECO_FROM) ECO_SPEF_SLOW=$(PART_ECO_SPEF_SLOW) ECO_SPEF_FAST=$(PART_ECO_SPEF_FAST) \
	  ECO_REPAIR='$(PART_ECO_REPAIR)' ECO_SETUP_MARGIN=$(PART_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) \
	  ECO_FREE_CELLS='$(PART_ECO_FREE_CELLS)' \
	  ECO_SLEW_MARGIN=$(PART_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(PART_ECO_SLEW_MARGIN) ECO_REROUTE=$(PART_ECO_REROUTE) ECO_ROUTE_ROUNDS=$(PART_ECO_ROUTE_ROUNDS) \
	  ECO_SLEW_BUFFER=$(PART_ECO_SLEW_BUFFER) ECO_SLEW_LOADS=$(PART_ECO_SLEW_LOADS) ECO_SLEW_SPAN=$(PART_ECO_SLEW_SPAN) \
	  ECO_SLEW_SPLIT_MARGIN=$(PART_ECO_SLEW_SPLIT_MARGIN) \
	  ECO_HOLD_CELL=$(PART_ECO_HOLD_CELL) ECO_HOLD_ROOM=$(PART_ECO_HOLD_ROOM) ECO_LEAF_REACH=$(PART_ECO_LEAF_REACH)
	$(PART_ORFS_ECO) do-6_report do-gds
	cp -p $(PART_RESULTS)/6_1_fill.sdc $(PART_RESULTS)/6_final.sdc

# Threshold swaps from sign-off's extraction of PART_VT_SOURCE, without new wiring (eco_vt.tcl): cells on the
# setup paths within PART_VT_SETUP_MARGIN take the faster flavour where hold keeps PART_VT_HOLD_ROOM, then cells
# on the hold paths the slower one where setup keeps PART_VT_SETUP_ROOM. Each room is judged after the swap, on
# the same extraction as sign-off's; p7vt2 ran with a setup margin of 2 ps and a hold room of 15 ps judged before
# the swap, pv1 onward with 3 ps each, and pv3 with a setup room of 5 ps in place of 20 (runs/part-eco-4.rst).
PART_VT_SOURCE ?= eco
PART_VT_SIGNOFF ?=
PART_VT_SETUP_MARGIN ?= 3
PART_VT_HOLD_ROOM ?= 3
PART_VT_HOLD_MARGIN ?= 2
PART_VT_SETUP_ROOM ?= 5
PART_VT_ROUNDS ?= 5
PART_VT_FROM = $(PART_WORK)/results/asap7/pb_partition/$(PART_VT_SOURCE)

.PHONY: pb_partition-eco-vt
pb_partition-eco-vt:
	@test "$(PART_VARIANT)" != "$(PART_VT_SOURCE)" || { echo "pb_partition-eco-vt: PART_VARIANT must differ from $(PART_VT_SOURCE)"; exit 1; }
	@test -n "$(PART_VT_SIGNOFF)" || { echo "pb_partition-eco-vt: PART_VT_SIGNOFF names no sign-off extraction"; exit 1; }
	mkdir -p $(PART_RESULTS)
	cp -p $(PART_VT_FROM)/1_2_yosys.v $(PART_VT_FROM)/1_2_yosys.sdc $(PART_RESULTS)/
	$(PART_ORFS_ECO) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	  ECO_SOURCE=$(PART_VT_FROM) ECO_SPEF_SLOW=$(abspath $(PART_VT_SIGNOFF))/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(abspath $(PART_VT_SIGNOFF))/parasitics/FF.spef ECO_VT_SETUP_MARGIN=$(PART_VT_SETUP_MARGIN) \
	  ECO_VT_HOLD_ROOM=$(PART_VT_HOLD_ROOM) ECO_VT_HOLD_MARGIN=$(PART_VT_HOLD_MARGIN) \
	  ECO_VT_SETUP_ROOM=$(PART_VT_SETUP_ROOM) ECO_VT_ROUNDS=$(PART_VT_ROUNDS)
	$(PART_ORFS_ECO) do-6_report do-gds
	cp -p $(PART_RESULTS)/6_1_fill.sdc $(PART_RESULTS)/6_final.sdc

# Hand-off set for chip integration, in HANDOFF_DIR/pb_partition: abstract, timing models, netlist, SPEF, GDS and
# the SDC of each mode. The SDC is written from the constraints on the final database in a session for each mode
# and corner, read back alone in another and timed, and the two sessions' slacks are compared.
HANDOFF_DIR ?= $(PART_ROOT)/build/handoff
PART_HANDOFF = $(abspath $(HANDOFF_DIR))/pb_partition
PART_HANDOFF_RUN = $(PART_ORFS_ECO) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/handoff_sdc.tcl \
                   VIEW_SOURCE=$(PART_VIEW_SOURCE) LOG_DIR=$(PART_HANDOFF)/logs \
                   REPORTS_DIR=$(PART_HANDOFF)/logs OBJECTS_DIR=$(PART_HANDOFF)/logs

.PHONY: pb_partition-handoff pb_partition-handoff-sdc

$(PART_RESULTS)/pb_partition.lef $(PART_RESULTS)/pb_partition_slow.lib $(PART_RESULTS)/pb_partition_typ.lib \
$(PART_RESULTS)/pb_partition_fast.lib &: $(PART_RESULTS)/$(PART_VIEW_SOURCE).odb
	$(MAKE) --no-print-directory -f $(PART_MK) pb_partition-views

pb_partition-handoff-sdc:
	@mkdir -p $(PART_HANDOFF)/check
	@for mode in func shift; do for corner in slow typ fast; do \
	  $(PART_HANDOFF_RUN) RUN_LOG_NAME_STEM=sdc_write_$${mode}_$$corner CORNERS=$$corner HANDOFF_STEP=write \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(PART_HANDOFF)/pb_partition_$${mode}_$$corner.sdc \
	    HANDOFF_SLACK_CSV=$(PART_HANDOFF)/check/flow_$${mode}_$$corner.csv || exit 1; \
	  $(PYTHON) $(PART_ROOT)/scripts/handoff_sdc_check.py plain $(PART_HANDOFF)/pb_partition_$${mode}_$$corner.sdc || exit 1; \
	  $(PART_HANDOFF_RUN) RUN_LOG_NAME_STEM=sdc_check_$${mode}_$$corner CORNERS=$$corner HANDOFF_STEP=check \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(PART_HANDOFF)/pb_partition_$${mode}_$$corner.sdc \
	    HANDOFF_SLACK_CSV=$(PART_HANDOFF)/check/handoff_$${mode}_$$corner.csv || exit 1; \
	done; done
	$(PYTHON) $(PART_ROOT)/scripts/handoff_sdc_check.py compare --dir $(PART_HANDOFF)/check --level pb_partition \
	  --table $(PART_HANDOFF)/check/compare.rst

# The netlist is the flow's 6_final.v, without fill and tap cells. The kit has one set of extraction rules, so
# each corner's SPEF is the same 6_final.spef, which is what sign-off extracts as well.
pb_partition-handoff: $(PART_RESULTS)/pb_partition.lef $(PART_RESULTS)/pb_partition_slow.lib \
                      $(PART_RESULTS)/pb_partition_typ.lib $(PART_RESULTS)/pb_partition_fast.lib pb_partition-handoff-sdc
	cp -p $(PART_RESULTS)/pb_partition.lef $(PART_RESULTS)/pb_partition_slow.lib $(PART_RESULTS)/pb_partition_typ.lib \
	  $(PART_RESULTS)/pb_partition_fast.lib $(PART_HANDOFF)/
	cp -p $(PART_RESULTS)/6_final.v $(PART_HANDOFF)/pb_partition.v
	cp -p $(PART_RESULTS)/6_final.gds $(PART_HANDOFF)/pb_partition.gds
	for corner in slow typ fast; do cp -p $(PART_RESULTS)/6_final.spef $(PART_HANDOFF)/pb_partition_$$corner.spef; done
