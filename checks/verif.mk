# Reset and BIST simulations outside the sign-off command

VERIF_OUT ?= build/verif
DESIGN_JSON ?= design.json
verif_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The revision's IDCODE in eight hex digits, which both simulations expect from the TAP
IDCODE ?= 3E3C0001
idcode_valid = [[ "$(IDCODE)" =~ ^[0-9A-Fa-f]{8}$$ ]] || { echo "IDCODE '$(IDCODE)' is not eight hex digits"; exit 1; }

.PHONY: reset-x-check mbist-check

# Four-state reset simulation of the RTL in Icarus, on the files that DESIGN_JSON lists.
# RESET_X_BREAK names one RTL module whose resets are removed in a copy, to see the check fail.
# Icarus 13 rejects a variable index followed by a part select on the packed bank read data in
# spatial, so a copy reads the whole word there, which the assignment truncates to the same bits.
RESET_X_BREAK ?=
reset_x_out = $(VERIF_OUT)/reset_x
reset_x_spatial = $(filter %/spatial.sv,$(verif_rtl))
reset_x_module = $(filter %/$(RESET_X_BREAK).sv,$(verif_rtl))
reset_x_broken = $(reset_x_out)/broken_$(RESET_X_BREAK).sv

reset-x-check:
	$(idcode_valid)
	[ $(words $(reset_x_spatial)) = 1 ] || { echo "no single spatial.sv in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(reset_x_out)
	rm -f $(reset_x_out)/sim.vvp $(reset_x_out)/sim.log $(reset_x_out)/broken_*.sv
	sed "s/pair_t'(bank_rdata_i\[index\]\[41:0\])/bank_rdata_i[index]/" $(reset_x_spatial) > $(reset_x_out)/spatial.sv
	! cmp -s $(reset_x_spatial) $(reset_x_out)/spatial.sv
	if [ -n "$(RESET_X_BREAK)" ]; then \
	  [ $(words $(reset_x_module)) = 1 ] || { echo "no single $(RESET_X_BREAK).sv in $(DESIGN_JSON)"; exit 1; }; \
	  sed -E -e 's/ or negedge (rst_[a-z_]*ni|trst_ni)//' \
	    -e "s/if \(!(rst_[a-z_]*ni|trst_ni)\)/if (1'b0)/" $(reset_x_module) > $(reset_x_broken); \
	  ! cmp -s $(reset_x_module) $(reset_x_broken); \
	fi
	files=$$(echo " $(verif_rtl) " | sed -e "s| $(reset_x_spatial) | $(reset_x_out)/spatial.sv |" \
	  $(if $(RESET_X_BREAK),-e "s| $(reset_x_module) | $(reset_x_broken) |")); \
	iverilog -g2012 -gsupported-assertions -s reset_x_tb -o $(reset_x_out)/sim.vvp \
	  checks/reset_x.v $$files checks/reset_x.sv
	timeout 120 vvp -n $(reset_x_out)/sim.vvp +idcode=$(IDCODE) > $(reset_x_out)/sim.log 2>&1 || true
	grep '^RESETX' $(reset_x_out)/sim.log || true
	[ "$$(grep -c '^RESETX PASS$$' $(reset_x_out)/sim.log)" = 1 ]

# Memory BIST through the JTAG port on the final netlist, in Verilator with the kit's cell and
# SRAM models and our own pad cells. In zero delay Verilator lets a flop sample a value that
# another flop wrote at the same edge, so the models are rewritten to make every flop, latch and
# SRAM read its data inputs as they were before the time step (mbist_jtag.py). The second run
# sticks one bit of MBIST_FAULT at 1 and expects BIST to flag that memory alone.
# MBIST_HIDDEN_FAULT sticks a bit in the first run, which must then fail. Both runs expect
# IDCODE from the TAP.
# Verilator holds the scan pins that a netlist without scan stitching leaves unconnected at 0,
# their functional value, so such a netlist runs too. The C++ is built at -O1, which halves the
# build time of the default optimisation and runs nearly as fast.
FLOW_OUT ?= build/flow
MBIST_FAULT ?= u_t2
MBIST_HIDDEN_FAULT ?=
mbist_out = $(VERIF_OUT)/mbist
mbist_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref

mbist-check:
	$(idcode_valid)
	mkdir -p $(mbist_out)
	rm -f $(mbist_out)/clean.log $(mbist_out)/fault.log
	test -f $(FLOW_OUT)/final.v
	python3 checks/mbist_jtag.py $(mbist_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(mbist_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(mbist_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(mbist_out)/cells.v $(mbist_out)/sram_core.v
	verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module mbist_jtag --Mdir $(mbist_out)/obj -o mbist_jtag \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  $(mbist_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v $(mbist_out)/cells.v \
	  checks/mbist_jtag.v \
	  $(mbist_out)/sram_core.v \
	  $(mbist_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	  $(mbist_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
	  $(FLOW_OUT)/final.v checks/mbist_jtag.sv > $(mbist_out)/build.log 2>&1 \
	  || { tail -n 20 $(mbist_out)/build.log; exit 1; }
	timeout 600 $(mbist_out)/obj/mbist_jtag +idcode=$(IDCODE) $(if $(MBIST_HIDDEN_FAULT),+fault=$(MBIST_HIDDEN_FAULT)) \
	  > $(mbist_out)/clean.log 2>&1 || true
	grep '^MBIST' $(mbist_out)/clean.log || true
	timeout 600 $(mbist_out)/obj/mbist_jtag +idcode=$(IDCODE) +fault=$(MBIST_FAULT) +expect_fault=$(MBIST_FAULT) \
	  > $(mbist_out)/fault.log 2>&1 || true
	grep '^MBIST' $(mbist_out)/fault.log || true
	[ "$$(grep -c '^MBIST PASS$$' $(mbist_out)/clean.log)" = 1 ]
	[ "$$(grep -c '^MBIST PASS$$' $(mbist_out)/fault.log)" = 1 ]

# The same-edge race that mbist-check's model rewrite removes, on a small bench of kit cells
# (checks/mbist_race_tb.sv). On the models as mbist_jtag.py --plain writes them, without sampled
# inputs, the two samplers of one flop must disagree at least once. On the models that
# mbist-check uses they must never disagree. Both runs must also make checks and toggle the
# flop behind the clock gate, since Verilator would prune the gate otherwise.
.PHONY: mbist-race-check

mbist_race_out = $(VERIF_OUT)/mbist_race
mbist_race_verdict = '^RACE checks [0-9]+ mismatches [0-9]+ gated_toggles [0-9]+$$'

define mbist_race_run
	mkdir -p $(mbist_race_out)/$(1)
	rm -f $(mbist_race_out)/$(1)/sim.log $(mbist_race_out)/$(1)/obj/mbist_race
	python3 checks/mbist_jtag.py $(2) $(mbist_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(mbist_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(mbist_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(mbist_race_out)/$(1)/cells.v $(mbist_race_out)/$(1)/sram_core.v
	verilator --binary --timing -j 3 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module mbist_race_tb --Mdir $(mbist_race_out)/$(1)/obj -o mbist_race \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  $(mbist_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v $(mbist_race_out)/$(1)/cells.v \
	  checks/mbist_race_tb.sv > $(mbist_race_out)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(mbist_race_out)/$(1)/build.log; exit 1; }
	timeout 60 $(mbist_race_out)/$(1)/obj/mbist_race > $(mbist_race_out)/$(1)/sim.log 2>&1 \
	  || { tail -n 20 $(mbist_race_out)/$(1)/sim.log; exit 1; }
	grep '^RACE' $(mbist_race_out)/$(1)/sim.log || true
	[ "$$(grep -cE $(mbist_race_verdict) $(mbist_race_out)/$(1)/sim.log)" = 1 ]
endef

mbist-race-check:
	$(call mbist_race_run,plain,--plain)
	awk '/^RACE / && $$3 > 0 && $$5 > 0 && $$7 > 0 { found++ } END { exit found != 1 }' \
	  $(mbist_race_out)/plain/sim.log
	$(call mbist_race_run,sampled,)
	awk '/^RACE / && $$3 > 0 && $$5 == 0 && $$7 > 0 { found++ } END { exit found != 1 }' \
	  $(mbist_race_out)/sampled/sim.log
	@echo "mbist-race-check: the plain models race and the sampled models do not"

# Our SRAM models (tb/sram_models.v) against the kit's, in Icarus, on one stream of random
# functional and BIST traffic, compared cycle by cycle. The kit's models are copied with their
# module names prefixed, so that both sets stand in one simulation. Every run also shows the
# comparison and the models' port checks failing on bad input: a stuck bit and a short must give
# mismatches, and each protocol violation its message.
.PHONY: sram-model-check

SRAM_MODEL_SEED ?= 1
sram_model_out = $(VERIF_OUT)/sram_model
sram_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_model_run = timeout 120 vvp -n $(sram_model_out)/sim.vvp +seed=$(SRAM_MODEL_SEED)

sram-model-check:
	mkdir -p $(sram_model_out)
	rm -f $(sram_model_out)/sim.vvp $(sram_model_out)/*.log
	for size in 1024x64 1024x16; do \
	  sed 's/^module RM_IHPSG13_1P_/module kit_RM_IHPSG13_1P_/' \
	    $(sram_kit)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v > $(sram_model_out)/kit_$${size}.v; \
	  grep -q '^module kit_RM_IHPSG13_1P_' $(sram_model_out)/kit_$${size}.v || exit 1; \
	done
	iverilog -g2012 -DFUNCTIONAL -s sram_model_check -o $(sram_model_out)/sim.vvp \
	  $(sram_kit)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(sram_model_out)/kit_1024x64.v \
	  $(sram_model_out)/kit_1024x16.v tb/sram_models.v checks/sram_model_check.sv
	$(sram_model_run) > $(sram_model_out)/clean.log 2>&1 || true
	$(sram_model_run) +sram_stuck=own_wide:677:40:1 > $(sram_model_out)/stuck.log 2>&1 || true
	$(sram_model_run) +sram_short=own_narrow:5:14 > $(sram_model_out)/short.log 2>&1 || true
	for violation in guard through delay reset; do \
	  $(sram_model_run) +violate=$$violation > $(sram_model_out)/$$violation.log 2>&1 || true; \
	done
	grep -h '^SRAMCHECK' $(sram_model_out)/clean.log $(sram_model_out)/stuck.log $(sram_model_out)/short.log || true
	[ "$$(grep -c '^SRAMCHECK PASS$$' $(sram_model_out)/clean.log)" = 1 ]
	! grep -q 'ERROR\|note:' $(sram_model_out)/clean.log
	grep -q 'own_wide: word 677 bit 40 stuck at 1' $(sram_model_out)/stuck.log
	grep -q '^SRAMCHECK FAIL$$' $(sram_model_out)/stuck.log
	grep -q 'own_narrow: word 5 bits 14 and 15 shorted' $(sram_model_out)/short.log
	grep -q '^SRAMCHECK FAIL$$' $(sram_model_out)/short.log
	grep -q 'ERROR: .*access in the first cycle after A_BIST_EN changed' $(sram_model_out)/guard.log
	grep -q 'ERROR: .*read enable in a write cycle' $(sram_model_out)/through.log
	grep -q 'ERROR: .*A_DLY is not tied high' $(sram_model_out)/delay.log
	grep -q 'note: access in the cycle before A_BIST_EN changed' $(sram_model_out)/reset.log
	@echo "sram-model-check: models agree with the kit's, and every fault and violation was seen"
