# Edremit-PB build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include flow/pb_partition/flow.mk
include flow/edremit_pb/flow.mk

.PHONY: test source-checks layout-checks own-checks unit model model-check bench mutants early check ci signoff views flat \
        flat-excerpt clean

# What CI runs on every landing: the checks of the sources one after another, beside the flow runs.
# Sign-off runs use many threads of their own, and two of them side by side once failed to start a bench
# ("Text file busy"), so only one runs at a time.
test:
	$(MAKE) --no-print-directory -j2 source-checks layout-checks

source-checks:
	$(MAKE) --no-print-directory model-check unit bench mutants

layout-checks:
	$(MAKE) --no-print-directory pb_partition-ci edremit_pb-ci

model-check:
	$(PYTHON) model/pb_model.py --check
	mkdir -p build/model
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider --basetemp=build/model/pytest tests/model

unit:
	tests/unit/part/run.sh
	tests/unit/top_qm/run.sh
	tests/unit/top_io/run.sh

# Murphi models, outside CI
model:
	model/murphi/run.sh

# The dequeue throttle acts only below eight lanes, so one run of the top's bench is built at four.
bench:
	signoff run signoff/pb_partition.toml --only lock,design,bench,coverage --out build/signoff/pb_partition-bench
	signoff run signoff/edremit_pb.toml --only lock,design,bench,coverage --out build/signoff/edremit_pb-bench
	LANES=4 tb/run.sh apb_reset_throttle

mutants:
	signoff run signoff/pb_partition.toml --only mutants --out build/signoff/pb_partition-mutants
	signoff run signoff/edremit_pb.toml --only mutants --out build/signoff/edremit_pb-mutants

# every level from a clean checkout to GDS, then sign-off, the hand-off views and the project's own checks.
# The partition's sign-off runs beside the top's flow, on SIGNOFF_PART_JOBS cores, and the top's sign-off beside
# the views and the own checks, which read the flow's databases and SPEF, not sign-off's. Every step runs before
# a failure fails the target, so one run gives every figure. On 15 cores: make signoff PART_THREADS=14 TOP_THREADS=12
# The top's last hold misses are repaired on the routed base in two ECO stages, each from sign-off's extraction
# of the one before: edremit_pb-eco (delay cells, every net rerouted from its global route) into the variant eco,
# then edremit_pb-eco-vt (slower threshold flavours, no new wiring) into the variant vt, which is the top that
# is signed off, handed off and checked (runs/top-route-9.rst). The partition takes the same two stages twice
# (eco, vt1, eco2, then its own variant vt; runs/part-eco-3.rst, runs/part-eco-4.rst) while the top's flow runs
# on the base partition's views; the threshold stage also takes SLVT cells at the partition, and eco2 starts from
# vt1 with eco's extraction, since a threshold swap changes no wire. Both sign-offs, the hand-off and the own
# checks take the partition's vt. The top's threshold stage waits for the partition's vt and times against its
# views, whose input paths carry the partition's ECO delay cells (release run 2: a path into u_part0 missed by
# 5.7 ps flat after a threshold stage on the base partition's views; runs/release-2.rst). The hold ECO of each level splits
# nets that their source's extraction reads near or over the slew limit (flow/scripts/eco_slew.tcl).
PART_BASE = build/pb_partition/results/asap7/pb_partition/base
PART_ECO = build/pb_partition/results/asap7/pb_partition/eco
PART_ECO2 = build/pb_partition/results/asap7/pb_partition/eco2
PART_FINAL = build/pb_partition/results/asap7/pb_partition/vt
# The second hold ECO on the partition inserts SLVT delay cells, whose delay changes less from FF to SS than
# RVT's (1.74 against 1.98 times for HB1xp67), into input paths whose window is narrow, without the resizer's
# hold repair: in pe2 it read two misses as met in its session with no cell put on their paths, and sign-off
# then read them at -3.6 ps (runs/part-eco-4.rst).
PART_ECO2_HOLD_CELL = HB1xp67_ASAP7_75t_SL
PART_ECO2_HOLD_ROOM = 15
TOP_BASE = build/edremit_pb/results/asap7/edremit_pb/base
TOP_ECO = build/edremit_pb/results/asap7/edremit_pb/eco
TOP_FINAL = build/edremit_pb/results/asap7/edremit_pb/vt
SIGNOFF_PART_JOBS ?= 3
signoff: pb_partition-final
	$(MAKE) --no-print-directory pb_partition-views
	@mkdir -p build/signoff; failed=; \
	{ signoff run signoff/pb_partition.toml --only parasitics -D part=$(PART_BASE) \
	    --out build/signoff/pb_partition-base-rc > build/signoff/pb_partition-base-rc.log 2>&1 && \
	  $(MAKE) --no-print-directory pb_partition-eco PART_VARIANT=eco PART_ECO_SOURCE=base \
	    PART_ECO_SIGNOFF=build/signoff/pb_partition-base-rc PART_THREADS=$(SIGNOFF_PART_JOBS) && \
	  signoff run signoff/pb_partition.toml --only parasitics -D part=$(PART_ECO) \
	    --out build/signoff/pb_partition-eco-rc > build/signoff/pb_partition-eco-rc.log 2>&1 && \
	  $(MAKE) --no-print-directory pb_partition-eco-vt PART_VARIANT=vt1 PART_VT_SOURCE=eco \
	    PART_VT_SIGNOFF=build/signoff/pb_partition-eco-rc PART_THREADS=$(SIGNOFF_PART_JOBS) && \
	  $(MAKE) --no-print-directory pb_partition-eco PART_VARIANT=eco2 PART_ECO_SOURCE=vt1 \
	    PART_ECO_SIGNOFF=build/signoff/pb_partition-eco-rc PART_ECO_HOLD_CELL=$(PART_ECO2_HOLD_CELL) \
	    PART_ECO_HOLD_ROOM=$(PART_ECO2_HOLD_ROOM) PART_ECO_REPAIR=none PART_THREADS=$(SIGNOFF_PART_JOBS) && \
	  signoff run signoff/pb_partition.toml --only parasitics -D part=$(PART_ECO2) \
	    --out build/signoff/pb_partition-eco2-rc > build/signoff/pb_partition-eco2-rc.log 2>&1 && \
	  $(MAKE) --no-print-directory pb_partition-eco-vt PART_VARIANT=vt PART_VT_SOURCE=eco2 \
	    PART_VT_SIGNOFF=build/signoff/pb_partition-eco2-rc PART_THREADS=$(SIGNOFF_PART_JOBS) && \
	  $(MAKE) --no-print-directory pb_partition-views PART_VARIANT=vt PART_THREADS=$(SIGNOFF_PART_JOBS) && \
	  signoff run signoff/pb_partition.toml -j $(SIGNOFF_PART_JOBS) -D part=$(PART_FINAL) --record \
	    > build/signoff/pb_partition.log 2>&1; } & part=$$!; \
	$(MAKE) --no-print-directory edremit_pb-final || failed="$$failed edremit_pb-final"; \
	if [ -f $(TOP_BASE)/6_final.odb ]; then \
	  signoff run signoff/edremit_pb.toml --only parasitics -D top=$(TOP_BASE) \
	    --out build/signoff/edremit_pb-base-rc > build/signoff/edremit_pb-base-rc.log 2>&1 \
	    || failed="$$failed edremit_pb-base-rc"; \
	  $(MAKE) --no-print-directory edremit_pb-eco TOP_VARIANT=eco TOP_ECO_SOURCE=base \
	    TOP_ECO_SIGNOFF=build/signoff/edremit_pb-base-rc || failed="$$failed edremit_pb-eco"; \
	fi; \
	wait $$part || failed="$$failed pb_partition-signoff"; \
	tail -n 60 build/signoff/pb_partition.log; \
	if [ -f $(TOP_ECO)/6_final.odb ]; then \
	  signoff run signoff/edremit_pb.toml --only parasitics -D top=$(TOP_ECO) \
	    --out build/signoff/edremit_pb-eco-rc > build/signoff/edremit_pb-eco-rc.log 2>&1 \
	    || failed="$$failed edremit_pb-eco-rc"; \
	  $(MAKE) --no-print-directory edremit_pb-eco-vt TOP_VARIANT=vt TOP_VT_SOURCE=eco \
	    TOP_VT_SIGNOFF=build/signoff/edremit_pb-eco-rc PART_VIEWS=$(abspath $(PART_FINAL)) \
	    || failed="$$failed edremit_pb-eco-vt"; \
	fi; \
	if [ -f $(TOP_FINAL)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory edremit_pb-gds TOP_VARIANT=vt PART_VIEWS=$(abspath $(PART_FINAL)) \
	    || failed="$$failed edremit_pb-gds"; \
	fi; \
	if [ -f $(TOP_FINAL)/6_final.gds ]; then \
	  signoff run signoff/edremit_pb.toml -D top=$(TOP_FINAL) -D part=$(PART_FINAL) --record \
	    > build/signoff/edremit_pb.log 2>&1 & top=$$!; \
	  { $(MAKE) --no-print-directory views TOP_VARIANT=vt PART_VARIANT=vt PART_VIEWS=$(abspath $(PART_FINAL)) \
	      || failed="$$failed views"; \
	    $(MAKE) --no-print-directory own-checks TOP_VARIANT=vt PART_VIEWS=$(abspath $(PART_FINAL)) \
	      || failed="$$failed own-checks"; }; \
	  wait $$top || failed="$$failed edremit_pb-signoff"; \
	  tail -n 60 build/signoff/edremit_pb.log; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi

# scan shift through every chain, four-state reset run, flat timing, and the figures signoff does not give
own-checks:
	@failed=; \
	tests/scan/run.sh pb_partition $(PART_FINAL)/6_final.odb || failed="$$failed scan-pb_partition"; \
	tests/scan/run.sh edremit_pb $(TOP_FINAL)/6_final.odb $(PART_FINAL)/6_final.odb || failed="$$failed scan-edremit_pb"; \
	tests/xprop/run.sh $(TOP_FINAL)/1_2_yosys.v $(PART_FINAL)/1_2_yosys.v || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory flat || failed="$$failed flat"; \
	scripts/figures.sh $(PART_FINAL)/6_final.odb || failed="$$failed figures-pb_partition"; \
	scripts/figures.sh --spef $(TOP_FINAL)/6_final.spef --part-lib $(PART_FINAL)/pb_partition_slow.lib \
	  $(TOP_FINAL)/6_final.odb || failed="$$failed figures-edremit_pb"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi

# Hand-off views of both levels into HANDOFF_DIR (flow/*/flow.mk), from the final databases: the partition's
# from PART_VARIANT, the top's from TOP_VARIANT with the partition views in PART_VIEWS
views:
	$(MAKE) --no-print-directory pb_partition-handoff
	$(MAKE) --no-print-directory edremit_pb-handoff
	@if [ "$(realpath $(PART_VIEWS))" != "$(realpath $(PART_RESULTS))" ]; then \
	  echo "views: the top was built on $(PART_VIEWS), not on the partition handed off ($(PART_RESULTS))"; \
	fi

# Flat timing through the four partitions, func and shift at SS and FF, from both levels' netlists and SPEF.
# Every mode and corner runs before a miss fails the target. The func runs also list the worst path through each
# port bus for the check of the partition's timing model.
# FLAT_TOP_SIGNOFF and FLAT_PART_SIGNOFF may name sign-off runs, whose exported netlist and extraction of each
# corner are then read in place of the flow's 6_final.v and 6_final.spef (on v19eco6 with p7vt2 both gave the
# same slacks, runs/part-eco-4.rst).
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 4
FLAT_RUN ?= $(TOP_VARIANT) with $(notdir $(PART_VIEWS))
flat:
	@missed=; for mode in func shift; do for corner in slow fast; do \
	  scripts/flat_timing.sh --threads $(FLAT_THREADS) $$([ $$mode = func ] && echo --bus-paths) \
	    --top $(TOP_RESULTS) --part $(PART_VIEWS) \
	    $(if $(FLAT_TOP_SIGNOFF),--top-signoff $(FLAT_TOP_SIGNOFF)) $(if $(FLAT_PART_SIGNOFF),--part-signoff $(FLAT_PART_SIGNOFF)) \
	    $$mode $$corner $(FLAT_DIR)/ports_$${mode}_$${corner}.csv \
	    || missed="$$missed $$mode/$$corner"; \
	done; done; \
	$(PYTHON) scripts/flat_excerpt.py --dir $(FLAT_DIR) --run "$(FLAT_RUN)" --rst $(FLAT_DIR)/flat-excerpt.rst || exit 1; \
	if [ -n "$$missed" ]; then echo "flat: FAIL in$$missed"; exit 1; fi

# The excerpt kept in runs/, from the reports of a flat run already made
flat-excerpt:
	$(PYTHON) scripts/flat_excerpt.py --dir $(FLAT_DIR) --run "$(FLAT_RUN)" --rst runs/flat-excerpt.rst

clean:
	rm -rf build/*
