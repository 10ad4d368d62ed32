# Craton-GMP build: bench, models, implementation, views and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/craton_gmp.toml
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record makes the run renew runs/signoff.csv, when a change
# has moved its figures and the run is the new reference
SIGNOFF_FLAGS ?=

include flow/flow.mk
include flow/views.mk

.PHONY: all ci own-check-test bench function early model cases model-test xcheck scan clocks clones overview signoff clean

all: views

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: flow-gp
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_OUT)/3_3_place_gp.odb --out build/signoff/early

# Murphi models of the deskew and the register handshake (outside CI)
model:
	bash model/murphi/run.sh

# Reference model self-test and the bench's directed cases
model-test:
	python3 model/test_model.py

cases:
	python3 tests/cases/gen_cases.py

# Four-state check on the synthesized netlist, scan shift through every chain
xcheck: flow-synth
	bash tests/xcheck/run.sh $(FLOW_OUT)/1_2_yosys.v

scan:
	bash tests/scan/run.sh $(FINAL_OUT)/6_final.odb

# Insertion delay, skew and cross-tree offsets, both modes and corners
clocks:
	bash scripts/clock_report.sh $(FINAL_OUT)/6_final.odb build/signoff/craton_gmp/parasitics

# Clock region copies against their gates, which sign-off's rtl check does
# not pair (scripts/check_clones.tcl)
clones:
	CHECK_ODB=$(FINAL_OUT)/6_final.odb openroad -threads 1 -exit -no_init scripts/check_clones.tcl

# Overview picture of the final database: SRAMs, the units' registers by
# colour, and the clock trunk and branches (scripts/overview_*)
OVERVIEW_ODB ?= $(FINAL_OUT)/6_final.odb
OVERVIEW_PNG ?= build/overview.png

overview:
	mkdir -p $(dir $(OVERVIEW_PNG))
	OVERVIEW_ODB=$(OVERVIEW_ODB) OVERVIEW_TXT=$(OVERVIEW_PNG:.png=.txt) OVERVIEW_TRUNK_LEVELS=4 \
	  openroad -threads 1 -exit -no_init scripts/overview_dump.tcl
	python3 scripts/overview_image.py $(OVERVIEW_PNG:.png=.txt) $(OVERVIEW_PNG) 5

# Every landing: bench with mutants beside the flow through global placement,
# then early sign-off beside the two checks of the placed design, and the
# test of the pending rule of make signoff's own checks. Each part
# keeps its own thread count (SIGNOFF_CORES, CI_FLOW_CORES), so that the bench
# and the flow together take 14 of the 15 cores.
CI_JOBS ?= 4
CI_FLOW_CORES ?= 6

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) function flow-ci early own-check-test FLOW_CORES=$(CI_FLOW_CORES)

# The pending rule of make signoff's own checks (scripts/own_check.sh)
own-check-test:
	bash tests/own_check/run.sh

# Whole sign-off from a clean checkout, on the final database (the routed one
# after the repair of its last violations, flow-drc)
# Each of our own checks runs whatever the verdict before it, under its key
# in signoff/pending (scripts/own_check.sh): a failure fails the target
# unless that key is listed, and a listed key whose check passes fails it.
# The views come first, since sign-off compares the committed ones with them.
OWN = bash scripts/own_check.sh
# The views' sessions (one a corner and mode) run side by side: in run 32,
# one at a time, they took 22 minutes
VIEWS_JOBS ?= 4
signoff: flow-drc
	status=0; \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(OWN) floorplan $(MAKE) --no-print-directory floorplan-check FLOW_CHECK_ODB=$(FINAL_OUT)/6_final.odb || status=1; \
	$(OWN) xcheck bash tests/xcheck/run.sh $(FLOW_OUT)/1_2_yosys.v || status=1; \
	$(OWN) scan bash tests/scan/run.sh $(FINAL_OUT)/6_final.odb || status=1; \
	$(OWN) clocks bash scripts/clock_report.sh $(FINAL_OUT)/6_final.odb build/signoff/craton_gmp/parasitics || status=1; \
	$(OWN) port_timing bash scripts/port_timing.sh $(VIEWS_DIR) || status=1; \
	$(OWN) clones $(MAKE) --no-print-directory clones || status=1; \
	exit $$status

clean: flow-clean views-clean
	rm -rf build/signoff
