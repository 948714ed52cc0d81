# Scan simulations of the hand-off netlist with each corner's SDF, in Icarus

timed_corners = slow fast
TIMED_SEED ?= 1
TIMED_PATTERNS ?= 5

# Each revision's own SRAM model stands beside its bench files, which DESIGN_JSON lists
timed_sram_model = $(dir $(firstword $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')))sram_models.v
timed_out = $(abspath $(HANDOFF_OUT))/timed
timed_reference = $(timed_out)/reference/unload.txt

timed_command = python3 checks/timed_sim.py --bench checks/timed_scan_tb.sv --verdict SCAN --name scan \
  --netlist $(HANDOFF_OUT)/emgc_chip.v --chains $(HANDOFF_OUT)/scan_chains.txt --sram-model $(timed_sram_model) \
  --plusarg +seed=$(TIMED_SEED) --plusarg +patterns=$(TIMED_PATTERNS)

timed_inputs = $(HANDOFF_OUT)/emgc_chip.v $(HANDOFF_OUT)/scan_chains.txt checks/timed_scan_tb.sv checks/timed_sim.py \
  checks/timed_sdf_allow.txt checks/timed.mk checks/scan_shift_cells.v $(timed_sram_model) $(handoff_kit_models)

.PHONY: timed-scan timed-reference $(addprefix timed-scan-,$(timed_corners)) timed-shift-fault timed-capture-fault

# The annotation alone takes most of an hour, so the two corners go side by side. Each run keeps
# clock arrival, shift and capture in one simulation, and each vvp stays under 0.6 GB.
timed-scan: timed-reference $(addprefix handoff-sdf-,$(timed_corners))
	$(MAKE) --no-print-directory -j 2 $(addprefix timed-scan-,$(timed_corners))

# Zero-delay run of the same bench and patterns, from the Liberty functions of the cells. Its
# capture strobes are the reference of the annotated runs.
timed-reference: handoff-abstract
	$(call handoff_stage,handoff_timed_reference,$(timed_inputs),timed/reference/unload.txt,$(timed_command) --corner zero --build $(timed_out)/reference --plusarg +unload=$(timed_reference),TIMED PASS scan zero: SCAN PASS)

$(addprefix timed-scan-,$(timed_corners)): timed-scan-%: timed-reference handoff-sdf-%
	$(call handoff_stage,handoff_timed_scan_$*,$(timed_inputs) $(timed_reference) $(HANDOFF_OUT)/emgc_chip_$*.sdf $(HANDOFF_OUT)/emgc_chip_$*_clock_arrivals.txt,timed/$*/summary.txt,$(timed_command) --corner $* --sdf $(HANDOFF_OUT)/emgc_chip_$*.sdf --clocks $(HANDOFF_OUT)/emgc_chip_$*_clock_arrivals.txt --build $(timed_out)/$* --plusarg +expect=$(timed_reference) --plusarg +unload=$(timed_out)/$*/unload.txt,TIMED PASS scan $*: SCAN PASS)

# The shift must fail at the fast corner on the SDF copy in which one leaf clock buffer is late,
# on the chain and at the flop that its description names, and nowhere else
timed_fault_note = $(HANDOFF_OUT)/fault/emgc_chip_fast_fault.txt
timed_fault_sim = $(timed_out)/shift_fault/sim.log

timed-shift-fault: handoff-sdf-fault
	mkdir -p $(timed_out)
	chain=$$(awk '$$1 == "chain" {print $$2}' $(timed_fault_note)); \
	position=$$(awk '$$1 == "position" {print $$2}' $(timed_fault_note)); \
	[[ "$$chain" =~ ^[0-7]$$ && "$$position" =~ ^[0-9]+$$ ]] || { echo "no chain and position in $(timed_fault_note)"; exit 1; }; \
	$(timed_command) --corner fast --sdf $(HANDOFF_OUT)/fault/emgc_chip_fast_fault.sdf --build $(timed_out)/shift_fault \
	  --plusarg +shift > $(timed_out)/shift_fault.log 2>&1 || true; \
	grep '^shift chain' $(timed_fault_sim) || true; \
	tail -n 1 $(timed_out)/shift_fault.log; \
	tail -n 1 $(timed_out)/shift_fault.log | grep -q '^TIMED FAIL scan fast: bench: SCAN FAIL' \
	  || { echo "timed-shift-fault: the shift did not fail in the bench"; exit 1; }; \
	awk -v chain=$$chain ' \
	  $$1 == "shift" && $$2 == "chain" && $$3 ~ /^[0-7],$$/ { \
	    split($$7, random, "/"); split($$11, flush, "/"); lines++; \
	    if ($$3 + 0 == chain) bad += (random[1] + flush[1] > 0) ? 0 : 1; else bad += (random[1] + flush[1] > 0) } \
	  END { exit !(lines == 8 && bad == 0) }' $(timed_fault_sim) \
	  || { echo "timed-shift-fault: wrong bits are not on chain $$chain alone"; exit 1; }; \
	awk -v chain=$$chain -v position=$$position ' \
	  $$1 == "shift" && $$2 == "chain" && $$3 == chain && $$5 == "after" { \
	    first = $$16 + 0; after = $$22 + 0; seen++; \
	    if (after < position && position <= first) inside++ } \
	  END { exit !(seen > 0 && inside == seen) }' $(timed_fault_sim) \
	  || { echo "timed-shift-fault: the state of chain $$chain does not place the fault at flop $$position"; exit 1; }; \
	echo "timed-shift-fault: chain $$chain fails with the fault at flop $$position, as its description says"

# The capture must fail against a reference with one known bit changed, at that strobe alone
TIMED_FAULT_STROBE ?= 2000
TIMED_FAULT_BIT ?= 3
timed_capture_fault = $(timed_out)/capture_fault

timed-capture-fault: timed-reference handoff-sdf-slow
	mkdir -p $(timed_capture_fault)
	awk -v strobe=$(TIMED_FAULT_STROBE) -v bit=$(TIMED_FAULT_BIT) ' \
	  $$1 == strobe { position = length($$2) - bit; \
	    $$2 = substr($$2, 1, position - 1) (substr($$2, position, 1) == "1" ? "0" : "1") substr($$2, position + 1) } \
	  { print }' $(timed_reference) > $(timed_capture_fault)/expect.txt
	grep -q '^$(TIMED_FAULT_STROBE) [01x]*[01][01x]\{$(TIMED_FAULT_BIT)\}$$' $(timed_reference) \
	  || { echo "timed-capture-fault: bit $(TIMED_FAULT_BIT) of strobe $(TIMED_FAULT_STROBE) is unknown in the reference"; exit 1; }
	[ "$$(diff $(timed_reference) $(timed_capture_fault)/expect.txt | grep -c '^>')" = 1 ]
	$(timed_command) --corner slow --sdf $(HANDOFF_OUT)/emgc_chip_slow.sdf --build $(timed_capture_fault)/run \
	  --plusarg +expect=$(timed_capture_fault)/expect.txt > $(timed_capture_fault)/run.log 2>&1 || true
	grep '^capture' $(timed_capture_fault)/run/sim.log || true
	tail -n 1 $(timed_capture_fault)/run.log
	tail -n 1 $(timed_capture_fault)/run.log | grep -q '^TIMED FAIL scan slow: bench: SCAN FAIL'
	grep -q '^capture: strobe $(TIMED_FAULT_STROBE) shows' $(timed_capture_fault)/run/sim.log
	grep -q ', 1 of them differ$$' $(timed_capture_fault)/run/sim.log
	@echo "timed-capture-fault: the changed bit at strobe $(TIMED_FAULT_STROBE) was found, and nothing else"

handoff: timed-scan
