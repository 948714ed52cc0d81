# lanciano-emgc: model, vectors, bench, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
PYTHON ?= python3
FLOW_THREADS ?= 8
export FLOW_THREADS

.PHONY: test model-test vectors vectors-check spef-check-test bench early floorplan-check picture final-picture signoff signoff-extra own-checks

# The test command of the README, run by CI
test: model-test vectors-check spef-check-test bench reset-x-check early floorplan-check

model-test:
	$(PYTHON) -m unittest model.test_model

# Generated files: the context tables and the expected uplink bytes
vectors:
	$(PYTHON) -m model.tables --sv rtl/lane_tables.sv
	$(PYTHON) -m model.vectors

vectors-check: vectors
	git diff --exit-code -- rtl/lane_tables.sv tests/cases

# The flow's extraction check on its hand-written cases: the joined net passes, and the island is
# listed alone with exit status 1
spef-check-test:
	$(PYTHON) flow/spef_check.py tests/cases/spef_check/joined.spef
	status=0; listed=$$($(PYTHON) flow/spef_check.py tests/cases/spef_check/island.spef) || status=$$?; \
	  test $$status -eq 1 && test "$$(head -n 1 <<< "$$listed")" = n1

# Testbench on the RTL, its coverage and its mutants
bench:
	signoff run signoff/emgc_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: place
	signoff run signoff/emgc_chip.toml --early build/flow/place.odb --out build/signoff/early

floorplan-check: place
	$(PYTHON) flow/check_floorplan.py build/flow/place.odb

# Every stage to the GDS, then the sign-off. Beside it a second lane runs the own checks and then
# make handoff, whose annotated simulations take over an hour. Each part runs even after another has
# failed, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, --release applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 10
signoff: gds
	@mkdir -p build/signoff
	@python3 flow/memory_sampler.py --out build/signoff/memory --pid $$$$ --label "make signoff $(SIGNOFF_ARGS)" & sampler=$$!; \
	status=0; \
	{ checks=0; \
	  $(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 || checks=1; \
	  $(MAKE) --no-print-directory -j 4 handoff TIMED_MBIST_JOBS=2 > build/signoff/handoff.log 2>&1 || checks=1; \
	  exit $$checks; } & own=$$!; \
	echo "signoff emgc_chip: started $$(date -u +%H:%M:%S)"; \
	signoff run signoff/emgc_chip.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/emgc_chip \
	  > build/signoff/emgc_chip.log 2>&1 || status=1; \
	wait $$own || status=1; \
	kill -TERM $$sampler 2>/dev/null || true; wait $$sampler || true; \
	for log in emgc_chip own_checks handoff; do \
	  echo "== $$log"; grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|TIMED|SCAN|MBIST|SDF)|own checks|: done in|Error" build/signoff/$$log.log || true; \
	done; \
	cat build/signoff/memory/memory_peaks.txt; \
	exit $$status

# The kit's extra DRC rules on the final GDS. The maximal and latch-up decks run in one thread each
# and take hours, so they stay out of the main run.
signoff-extra: gds
	@mkdir -p build/signoff
	signoff run signoff/emgc_chip_extra.toml --only drc -j 6 --out build/signoff/emgc_chip_extra \
	  > build/signoff/emgc_chip_extra.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/signoff/emgc_chip_extra.log; exit $$status

# Targets that the sign-off command does not measure, on the final layout and netlist
own_checks = scan-check mbist-race-check mbist-check reset-x-check capture-check physical-check power-phases idle-check
own-checks:
	@failed=""; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(own_checks)"

# Layout pictures of the placed and the final database
picture: place
	PICTURE_DB=$(FLOW_OUT)/place.odb PICTURE_BOXES=$(FLOW_OUT)/place.boxes openroad -exit -no_init flow/picture.tcl > $(FLOW_OUT)/picture.log
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_OUT)/place.boxes -rd png=$(FLOW_OUT)/place.png

final-picture: close
	PICTURE_DB=$(FLOW_OUT)/final.odb PICTURE_BOXES=$(FLOW_OUT)/final.boxes openroad -exit -no_init flow/picture.tcl > $(FLOW_OUT)/final_picture.log
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_OUT)/final.boxes -rd png=$(FLOW_OUT)/final.png

include flow/flow.mk
include checks/scan.mk checks/verif.mk checks/capture.mk checks/physical.mk checks/power.mk
include flow/handoff.mk
