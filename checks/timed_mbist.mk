# Memory BIST through JTAG on the hand-off netlist with each corner's SDF, in Icarus

# Each revision's own SRAM model stands beside its bench files, which DESIGN_JSON lists
timed_mbist_model = $(dir $(firstword $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')))sram_models.v
timed_mbist_out = $(HANDOFF_OUT)/timed_mbist
timed_mbist_corners = slow fast
timed_mbist_runs = $(foreach corner,$(timed_mbist_corners),$(corner)_clean $(corner)_fault)

# The stuck bit of the second run, in the memory that must then be flagged alone
TIMED_MBIST_FAULT ?= u_t2
timed_mbist_stuck = $(TIMED_MBIST_FAULT).u_sram:341:5:1

# The JTAG inputs change at the end of their budget after the TCK edge at the slow corner and
# with the edge at the fast corner, where the TAP's hold is tested. TDO must come later than 1 ns
# after the edge, which no run without the pads' delays shows.
timed_mbist_input_delay_slow = 45.0
timed_mbist_input_delay_fast = 0.0

# $(call timed_mbist_command,CORNER,RUN,PLUSARGS)
timed_mbist_command = python3 checks/timed_sim.py --bench checks/timed_mbist_tb.sv --corner $(1) \
  --netlist $(HANDOFF_OUT)/emgc_chip.v --sdf $(HANDOFF_OUT)/emgc_chip_$(1).sdf \
  --sram-model $(timed_mbist_model) --build $(timed_mbist_out)/$(2) --name mbist \
  --plusarg +idcode=$(IDCODE) --plusarg +jtag_input_delay=$(timed_mbist_input_delay_$(1)) \
  --plusarg +min_tdo_delay=1.0 $(3)

# The SRAM model reports a port protocol violation with $error, which neither the bench nor the
# runner sees, so each run's log must hold no such line.
timed_mbist_model_errors = ! grep -a '^\(ERROR\|WARNING\): ' $(timed_mbist_out)/$(@:timed-mbist-%=%)/sim.log

timed_mbist_inputs = $(HANDOFF_OUT)/emgc_chip.v checks/timed_mbist_tb.sv checks/timed_sim.py \
  checks/timed_sdf_allow.txt checks/timed_mbist.mk $(timed_mbist_model) $(handoff_kit_models)

.PHONY: timed-mbist timed-mbist-demo $(addprefix timed-mbist-,$(timed_mbist_runs))

# The annotation alone takes most of an hour, so the four runs go side by side once both SDF files
# are written. Each simulation stays under 0.6 GB. make signoff runs two at a time beside a sign-off.
TIMED_MBIST_JOBS ?= 4
timed-mbist: $(addprefix handoff-sdf-,$(timed_mbist_corners))
	$(MAKE) --no-print-directory -j $(TIMED_MBIST_JOBS) $(addprefix timed-mbist-,$(timed_mbist_runs))

# A clean run with the solid background and a run with the stuck bit and the checkerboard, so that
# each corner sees both backgrounds
$(addprefix timed-mbist-,$(addsuffix _clean,$(timed_mbist_corners))): timed-mbist-%_clean: handoff-sdf-%
	$(idcode_valid)
	$(call handoff_stage,handoff_timed_mbist_$*_clean,$(timed_mbist_inputs) $(HANDOFF_OUT)/emgc_chip_$*.sdf,timed_mbist/$*_clean/summary.txt,$(call timed_mbist_command,$*,$*_clean),TIMED PASS mbist $*: .*)
	$(timed_mbist_model_errors)

$(addprefix timed-mbist-,$(addsuffix _fault,$(timed_mbist_corners))): timed-mbist-%_fault: handoff-sdf-%
	$(idcode_valid)
	$(call handoff_stage,handoff_timed_mbist_$*_fault,$(timed_mbist_inputs) $(HANDOFF_OUT)/emgc_chip_$*.sdf,timed_mbist/$*_fault/summary.txt,$(call timed_mbist_command,$*,$*_fault,--plusarg +checkerboard --plusarg +sram_stuck=$(timed_mbist_stuck) --plusarg +expect_fault=$(TIMED_MBIST_FAULT)),TIMED PASS mbist $*: .*)
	$(timed_mbist_model_errors)

# The bench must fail a run whose stuck bit goes unreported. The stuck bit names a memory that the
# chip does not have, so the run reads clean where the bench expects the flag of TIMED_MBIST_FAULT.
timed-mbist-demo: handoff-sdf-slow
	$(idcode_valid)
	mkdir -p $(timed_mbist_out)
	! $(handoff_env) $(call timed_mbist_command,slow,demo,--plusarg +sram_stuck=u_t9.u_sram:341:5:1 \
	  --plusarg +expect_fault=$(TIMED_MBIST_FAULT)) > $(timed_mbist_out)/demo.log 2>&1
	tail -n 1 $(timed_mbist_out)/demo.log
	tail -n 1 $(timed_mbist_out)/demo.log | grep -q '^TIMED FAIL mbist slow: bench: TIMED FAIL'
	grep -q '^mbist result 0001,' $(timed_mbist_out)/demo/sim.log
	grep -q '^mbist ERROR .*: result 0001, expected ' $(timed_mbist_out)/demo/sim.log
	@echo "timed-mbist-demo: the unreported stuck bit failed the run, as it must"

handoff: timed-mbist
