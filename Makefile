# Vector load-store unit: checks, models and the physical flow

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/flat.mk
include flow/flow.mk
include flow/eco.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
LEVELS := vlsu_lane vlsu

.PHONY: help ci unit bench-signoff signoff signoff-tally signoff-tally-fault vt-share vt-share-fault size-check size-check-fault clean

help:
	@echo "make ci              the checks that run at every landing (the README's test command)"
	@echo "make unit            the reference model's unit tests"
	@echo "make bench-signoff   lock, design, testbench, coverage and mutant checks of the sign-off command, both levels"
	@echo "make flow-ci         the lane through placement with its checks, equivalence and early sign-off checks,"
	@echo "                     and the top's synthesis with its early sign-off checks"
	@echo "make bench-4state    every testbench run in the four-state simulator"
	@echo "make xcheck          control outputs known after reset, four-state"
	@echo "make model           the ordering models (outside CI)"
	@echo "make lane-place      the lane partition through placement"
	@echo "make top-place       the top level through placement, on the lane's views"
	@echo "make lane-finish     the lane partition to GDS; make lane-views writes its abstract and timing views"
	@echo "make top-finish      the top level to GDS, with its repair stage on the routed database"
	@echo "make top-views       the routed top's abstract and its timing model at each corner, for the chip"
	@echo "make pictures        pictures of both routed levels; make top-congestion maps the strip's routing"
	@echo "make scan-top        scan shift through the routed top's 70 chains; make scan-lane for the lane"
	@echo "make flat-timing     flat timing of the routed top with its eight lanes, SS and FF, both modes"
	@echo "make lane-eco        the lane's kit ECO on the frozen lane; make top-eco the top's, on the ECO lane"
	@echo "make handoff         the frozen and ECO designs for the chip under one manifest, in build/handoff"
	@echo "make signoff         every level to GDS, ECOs included, its whole sign-off run and the project's own checks"
	@echo "                     (outside CI); make signoff-tally judges the list of its steps again"

# Reference model
unit:
	python3 -m unittest discover -s tests -t . -v

# Sign-off command, function checks
bench-signoff:
	@for level in $(LEVELS); do \
	    echo "sign-off: lock, design and bench of $$level"; \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	        --out build/signoff-bench/$$level || exit 1; \
	done

# Checks at every landing
ci: unit bench-signoff bench-4state bench-4state-fault xcheck xcheck-fault flow-ci

# Every level to GDS with its whole sign-off run, and the project's own checks; outside CI
# Builds and own checks go on beside the whole sign-off runs, which go one at a time (flow/signoff_all.sh).
# Each step runs even when an earlier one failed, unless it needs that one, and the target fails if any did.
signoff:
	@MAKE="$(MAKE)" bash flow/signoff_all.sh

# Judge the list of steps of the last make signoff again, and see the judgement refuse a list with one step
# left out and one failed
signoff-tally:
	@bash flow/signoff_all.sh --tally build/signoff-all/steps.txt

signoff-tally-fault:
	@test -s build/signoff-all/steps.txt || { echo "signoff-tally-fault: FAIL no build/signoff-all/steps.txt"; exit 1; }
	@mkdir -p build/signoff-tally-fault
	@grep -v '^handoff ' build/signoff-all/steps.txt | sed 's/^xcheck 0 /xcheck 2 /' > build/signoff-tally-fault/steps.txt
	@if bash flow/signoff_all.sh --tally build/signoff-tally-fault/steps.txt; then \
	    echo "signoff-tally-fault: FAIL the judgement passed a list without handoff and with xcheck failed"; exit 1; fi
	@echo "signoff-tally-fault: the judgement refused the list without handoff and with xcheck failed"

# SLVT share of both routed levels, and the check seen to fail on a copy of the top whose cells are all SLVT
vt-share:
	python3 flow/vt_share.py build/vlsu_lane/final.def
	python3 flow/vt_share.py build/vlsu/final.def

vt-share-fault:
	@mkdir -p build/vt-fault
	@sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' build/vlsu/final.def > build/vt-fault/final.def
	@if python3 flow/vt_share.py build/vt-fault/final.def > build/vt-fault/run.log; then \
	    echo "vt-share-fault: FAIL the check passed a top of SLVT cells"; exit 1; fi
	@tail -1 build/vt-fault/run.log
	@echo "vt-share-fault: the check refused a top of SLVT cells"

# Size of the routed unit against the plan, by kind for each level, and both checks seen to fail
size-check:
	python3 flow/size_breakdown.py
	python3 flow/size_check.py

size-check-fault:
	@mkdir -p build/size-fault
	@head -n 60000 build/vlsu_lane/final.def > build/size-fault/final.def
	@if python3 flow/size_breakdown.py --lane-def build/size-fault/final.def > build/size-fault/breakdown.log; then \
	    echo "size-check-fault: FAIL the breakdown passed a lane DEF cut off in its components"; exit 1; fi
	@grep FAIL build/size-fault/breakdown.log
	@if python3 flow/size_breakdown.py --top-def build/size-fault/missing.def > build/size-fault/breakdown.log; then \
	    echo "size-check-fault: FAIL the breakdown passed a missing top DEF"; exit 1; fi
	@grep FAIL build/size-fault/breakdown.log
	@echo '{"figures": {"placed_cells": 1000}}' > build/size-fault/report.json
	@if python3 flow/size_check.py --top build/size-fault/report.json > build/size-fault/check.log; then \
	    echo "size-check-fault: FAIL the check passed a top of 1,000 cells"; exit 1; fi
	@tail -1 build/size-fault/check.log
	@echo "size-check-fault: the breakdown refused a cut and a missing DEF, and the check refused a top of 1,000 cells"

clean:
	rm -rf build/*
