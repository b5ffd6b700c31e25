SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/kemi_txbm.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIGNOFF_THREADS ?= 8

.PHONY: all lint ci signoff signoff-function early bumps-check clean

all: ci

include flow/flow.mk
include scripts/checks.mk
include flow/kit_eco.mk
include model/model.mk

# RTL LINT
# The clock gate's cell comes from the models that the own checks generate from Liberty.
lint: $(CHECK_WORK)/models/asap7_cells.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module kemi_txbm scripts/lint.vlt \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v -v $(CHECK_WORK)/models/asap7_cells.v $(RTL)

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the globally placed database
early: flow-ci
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(CI_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: signoff-function early

# FULL SIGN-OFF
# Every stage to GDS, the sign-off run and the own checks. Each check runs even when an earlier
# one fails, and the target fails if any did. --record writes the run's figures to runs/signoff.csv,
# which the record check compares later runs with.
SIGNOFF_ARGS ?= --record
signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k bumps-check checks handoff || status=1; \
	exit $$status

# The drop analysis feeds the grid at the bump sites that the committed file lists. They follow
# from the floorplan's grid, so a change of the floorplan must come with a new file.
bumps-check:
	env BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_TOML=$(CURDIR)/build/bumps.toml \
	  openroad -exit -no_init -no_splash -threads 1 $(CURDIR)/scripts/bump_sources.tcl
	diff -q $(CURDIR)/build/bumps.toml $(CONFIG:.toml=.bumps.toml)

clean:
	rm -rf build/*
