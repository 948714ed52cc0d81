# Per-window power of the final layout and the idle limit
FLOW_OUT ?= build/flow
POWER_OUT ?= build/power/run
DESIGN_JSON ?= design.json
PYTHON ?= python3

POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist

# The revision's own copy of the three bench files. Anything else in its bench list stays out,
# so that the kit's SRAM models remain the ones simulated and probed.
power_bench_files = emgc_tb_frontend.sv emgc_tb_uplink.sv emgc_tb.sv
POWER_BENCH = $(filter $(addprefix %/,$(power_bench_files)),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))'))
POWER_RUN = +test=workload +period_ns=9.765625

.PHONY: power-phases idle-check

# Cell models from the typical Liberty, and scan inputs that the netlist leaves open tied to 0
$(POWER_OUT)/gate/netlist.v: $(FLOW_OUT)/final.v checks/power.py
	mkdir -p $(POWER_OUT)/gate
	$(PYTHON) checks/power.py models \
	  --liberty $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(POWER_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	  $(foreach macro,$(POWER_MACROS),--macro $(macro)) \
	  --netlist $(FLOW_OUT)/final.v --out-netlist $@ --out-models $(POWER_OUT)/gate/cells.v \
	  --out-probes $(POWER_OUT)/gate/probes.txt --out-config $(POWER_OUT)/gate/probes.vlt

$(POWER_OUT)/gate/power_sim: $(POWER_OUT)/gate/netlist.v checks/power.cpp checks/power.vlt $(POWER_BENCH)
	[ $(words $(POWER_BENCH)) = 3 ] || { echo "$(DESIGN_JSON) lacks a bench file of $(power_bench_files)"; exit 1; }
	# Verilator's dependency files keep absolute source paths, so objects left by a checkout at
	# another path would stop the build
	rm -rf $(POWER_OUT)/gate/obj
	verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL --coverage-toggle --coverage-underscore --x-initial unique --x-assign unique \
	  --prefix Vpower --top-module emgc_tb --Mdir $(POWER_OUT)/gate/obj -o ../power_sim \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --output-split 20000 --output-split-cfuncs 2000 \
	  checks/power.vlt $(POWER_OUT)/gate/probes.vlt checks/power.cpp \
	  $(POWER_OUT)/gate/netlist.v $(POWER_OUT)/gate/cells.v \
	  $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/verilog/$(macro).v) \
	  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(POWER_BENCH) > $(POWER_OUT)/gate/build.log 2>&1

# The first run finds the windows and the second counts inside them. The runs must agree.
$(POWER_OUT)/windows.txt: $(POWER_OUT)/gate/power_sim
	$(POWER_OUT)/gate/power_sim $(POWER_RUN) > $(POWER_OUT)/workload.log 2>&1
	$(PYTHON) checks/power.py windows --log $(POWER_OUT)/workload.log --out $@

$(POWER_OUT)/activity/done: $(POWER_OUT)/windows.txt
	rm -rf $(POWER_OUT)/snapshots $(POWER_OUT)/activity
	mkdir -p $(POWER_OUT)/snapshots
	$(POWER_OUT)/gate/power_sim $(POWER_RUN) +power_windows=$(POWER_OUT)/windows.txt \
	  +power_out=$(POWER_OUT)/snapshots > $(POWER_OUT)/counted.log 2>&1
	grep '^FIGURE' $(POWER_OUT)/workload.log > $(POWER_OUT)/workload.figures
	grep '^FIGURE' $(POWER_OUT)/counted.log > $(POWER_OUT)/counted.figures
	diff $(POWER_OUT)/workload.figures $(POWER_OUT)/counted.figures
	$(PYTHON) checks/power.py activity --log $(POWER_OUT)/counted.log --probes $(POWER_OUT)/gate/probes.txt \
	  --snapshots $(POWER_OUT)/snapshots --out $(POWER_OUT)/activity
	touch $@

# The kit gives A_DOUT a rising_edge arc with no register behind it, and OpenSTA then ignores
# the activity set on its nets. A combinational arc in a copy under the build folder keeps the
# power tables and lets the measured activity through.
$(POWER_OUT)/lib/%.lib: $(POWER_KIT)/sg13g2_sram/lib/%.lib
	mkdir -p $(POWER_OUT)/lib
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $< > $@
	test $$(grep -c 'timing_type : combinational' $@) -ge 1

POWER_SRAM_LIBS = $(foreach macro,$(POWER_MACROS),$(POWER_OUT)/lib/$(macro)_typ_1p20V_25C.lib)

$(POWER_OUT)/reports/done: $(POWER_OUT)/activity/done checks/power.tcl $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef $(POWER_SRAM_LIBS)
	rm -rf $(POWER_OUT)/reports
	POWER_SRAM_LIBS="$(POWER_SRAM_LIBS)" POWER_ODB=$(FLOW_OUT)/final.odb POWER_SPEF=$(FLOW_OUT)/final.spef POWER_SDC=constraints/func.sdc \
	POWER_ACTIVITY=$(POWER_OUT)/activity POWER_REPORTS=$(POWER_OUT)/reports \
	POWER_WINDOWS="$$(cut -d' ' -f1 $(POWER_OUT)/windows.txt | tr '\n' ' ')" \
	  openroad -no_splash -no_init -exit checks/power.tcl > $(POWER_OUT)/openroad.log 2>&1
	grep -q '^POWER DONE' $(POWER_OUT)/openroad.log
	touch $@

power-phases: $(POWER_OUT)/reports/done
	$(PYTHON) checks/power.py phases --log $(POWER_OUT)/counted.log --reports $(POWER_OUT)/reports

idle-check: $(POWER_OUT)/reports/done
	$(PYTHON) checks/power.py idle --log $(POWER_OUT)/counted.log --reports $(POWER_OUT)/reports
