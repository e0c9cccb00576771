# Naknek-CSF: RTL to placed database, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/synth.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include checks/checks.mk

SIGNOFF_LEVELS := csf_port naknek_csf
SIGNOFF_OUT := build/signoff-runs

.PHONY: help test bench-checks mutants unit switchover sign-early fourstate scan-check signoff

help:
	@echo "make test        what CI runs: lock, design and bench sign-off of both levels, mutants,"
	@echo "                 the unit benches, the model's tests, the switchover bench, csf_port"
	@echo "                 through global placement with its floorplan and scan check, the"
	@echo "                 equivalence of its placed and stitched netlist with the RTL, and the"
	@echo "                 early sign-off"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make synth       both levels' netlists"
	@echo "make csf_port    csf_port through placement, check and picture (also naknek_csf)"
	@echo "make fourstate   the four-state run of the top from X"
	@echo "make scan-check  shift through every chain of the stitched netlists"
	@echo "make signoff     both levels from a clean checkout to GDS, the whole sign-off of each"
	@echo "                 level and the project's own checks (outside CI)"
	@echo "make handoff     GDS, LEF, timing views, netlist, SPEF and SDC of both levels with a"
	@echo "                 manifest, in build/handoff from the finished layouts"

test: bench-checks mutants unit model-unit switchover ci equivalence-csf_port-placed sign-early

# the sign-off command's own checks, one out folder a level
bench-checks:
	@mkdir -p $(SIGNOFF_OUT)
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$$level.bench \
	    > $(SIGNOFF_OUT)/$$level.bench.log 2>&1; status=$$?; \
	  tail -12 $(SIGNOFF_OUT)/$$level.bench.log; test $$status -eq 0 || exit 1; \
	done

mutants:
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/naknek_csf.toml --only mutants --out $(SIGNOFF_OUT)/naknek_csf.mutants \
	  > $(SIGNOFF_OUT)/naknek_csf.mutants.log 2>&1; status=$$?; \
	  tail -12 $(SIGNOFF_OUT)/naknek_csf.mutants.log; exit $$status

# early sign-off on the synthesized netlists (the stitched DEF takes too long for CI)
sign-early: synth
	@mkdir -p $(SIGNOFF_OUT)
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/synth/$$level.v --out $(SIGNOFF_OUT)/$$level.early \
	    > $(SIGNOFF_OUT)/$$level.early.log 2>&1; status=$$?; \
	  tail -12 $(SIGNOFF_OUT)/$$level.early.log; test $$status -eq 0 || exit 1; \
	done

unit:
	@for script in tb/unit/run_*.sh; do echo "unit: $$script"; bash $$script || exit 1; done

switchover:
	bash tests/switchover/run.sh

fourstate:
	bash tests/fourstate/run.sh

scan-check: csf_port naknek_csf
	bash tests/scan/run.sh csf_port build/csf_port/stitch/csf_port.v
	bash tests/scan/run.sh naknek_csf build/naknek_csf/stitch/naknek_csf.v

# Whole sign-off, one level at a time and on two cores, because a run of csf_port takes up to 45 GB and the top's
# mutant check alone up to 39 GB. Every step runs on what the steps before it gave, and the target fails at the end
# when any of them failed. Each run records its main figures in runs/signoff.csv, which its record check compares
# with the committed copy; commit the file after a run whose figures moved.
SIGNOFF_CORES := 2

signoff:
	@mkdir -p build/signoff; status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory $$level-finish || status=1; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record > build/signoff/$$level.log 2>&1 || status=1; \
	  tail -4 build/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
