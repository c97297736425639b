# Edremit-PB build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include flow/pb_partition/flow.mk
include flow/edremit_pb/flow.mk

.PHONY: test source-checks layout-checks unit model model-check bench mutants early check ci signoff views clean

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

bench:
	signoff run signoff/pb_partition.toml --only lock,design,bench,coverage --out build/signoff/pb_partition-bench
	signoff run signoff/edremit_pb.toml --only lock,design,bench,coverage --out build/signoff/edremit_pb-bench

mutants:
	signoff run signoff/pb_partition.toml --only mutants --out build/signoff/pb_partition-mutants
	signoff run signoff/edremit_pb.toml --only mutants --out build/signoff/edremit_pb-mutants

# every level from a clean checkout to GDS, then sign-off
signoff: pb_partition-final edremit_pb-place
	signoff run signoff/pb_partition.toml
	signoff run signoff/edremit_pb.toml

clean:
	rm -rf build/*
