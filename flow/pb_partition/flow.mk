# Partition flow targets, ORFS runs into build/pb_partition

PART_MK := $(lastword $(MAKEFILE_LIST))
PART_ROOT := $(abspath $(dir $(PART_MK))/../..)
PART_WORK ?= $(PART_ROOT)/build/pb_partition
PART_VARIANT ?= base
PART_THREADS ?= 8
PART_RESULTS = $(PART_WORK)/results/asap7/pb_partition/$(PART_VARIANT)

# DFFHQx4 has no scan twin, and the platform sets this list with '=', so it is given here.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PART_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_ROOT)/flow/pb_partition/config.mk \
            WORK_HOME=$(PART_WORK) FLOW_VARIANT=$(PART_VARIANT) \
            NUM_CORES=$(PART_THREADS) DONT_USE_CELLS='$(PART_DONT_USE)' \
            $(if $(PART_RTL),PART_RTL=$(PART_RTL))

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
	  $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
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
