# Hand-off views of the final layout, and the netlist simulations on them

HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 4
handoff_corners = slow typ fast
handoff_modes = func shift mbist capture

handoff_env = DESIGN_JSON=$(DESIGN_JSON) FLOW_OUT=$(FLOW_OUT) HANDOFF_OUT=$(HANDOFF_OUT) \
  FLOW_THREADS=$(HANDOFF_THREADS) TMPDIR=/tmp
handoff_constraints = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
handoff_macros = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
handoff_kit_libraries = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/*.lib \
  $(foreach macro,$(handoff_macros),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_*.lib))

# The flow's own folder is built first. FLOW_OUT may also name an earlier run's folder, which is
# then only read.
handoff_flow = $(if $(filter build/flow,$(FLOW_OUT)),gds)

# $(call handoff_stage,NAME,INPUTS,OUTPUT,COMMAND[,VERDICT]), which runs again only when the
# content of its inputs changes, as the flow stages do. A stage that calls make must also find the
# check's own verdict line in its log, because make -n runs such a line with a sub-make that only
# prints and succeeds.
define handoff_stage
	@mkdir -p $(HANDOFF_OUT)
	@for input in $(2); do test -f $$input || { echo "$(1): missing $$input"; exit 1; }; done
	@hash=$$( { sha256sum $(2); $(flow_tools); } | sha256sum | cut -c1-64 ); \
	if [ -f $(HANDOFF_OUT)/$(3) ] && [ "$$hash" = "$$(cat $(HANDOFF_OUT)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(HANDOFF_OUT)/$(1).hash; \
	  echo "$(1): running, log in $(HANDOFF_OUT)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(handoff_env) $(4) > $(HANDOFF_OUT)/$(1).log 2>&1; then tail -n 30 $(HANDOFF_OUT)/$(1).log; exit 1; fi; \
	  test -f $(HANDOFF_OUT)/$(3) || { echo "$(1): $(HANDOFF_OUT)/$(3) not written"; exit 1; }; \
	  $(if $(5),grep -q '^$(5)$$' $(HANDOFF_OUT)/$(1).log || { echo "$(1): no '$(5)' in $(HANDOFF_OUT)/$(1).log"; exit 1; };) \
	  echo "$$hash" > $(HANDOFF_OUT)/$(1).hash; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: handoff handoff-views handoff-gds handoff-abstract handoff-sdc handoff-spef handoff-liberty \
  $(addprefix handoff-liberty-,$(handoff_corners)) handoff-clocks handoff-scan handoff-mbist views

handoff: handoff-views handoff-clocks handoff-scan handoff-mbist handoff-sdf

handoff-views: handoff-gds handoff-abstract handoff-sdc handoff-spef handoff-liberty

handoff-gds: $(handoff_flow)
	$(call handoff_stage,handoff_gds,$(FLOW_OUT)/final.gds,emgc_chip.gds,cp $(FLOW_OUT)/final.gds $(HANDOFF_OUT)/emgc_chip.gds)

# LEF abstract, netlists with and without supplies, and the chain list
handoff-abstract: $(handoff_flow)
	$(call handoff_stage,handoff_abstract,$(FLOW_OUT)/final.odb $(FLOW_OUT)/scan_chains.txt flow/handoff.tcl flow/kit.tcl,emgc_chip_pg.v,openroad -exit -no_init flow/handoff.tcl)

# The SDC of every mode, one session each, since a session cannot drop what it has read
handoff-sdc: $(handoff_flow)
	$(call handoff_stage,handoff_sdc,$(FLOW_OUT)/final.odb flow/handoff_sdc.tcl flow/kit.tcl $(handoff_constraints),emgc_chip_capture.sdc,bash -c 'for mode in $(handoff_modes); do HANDOFF_MODE=$$mode openroad -exit -no_init flow/handoff_sdc.tcl || exit 1; done')

handoff-spef: $(handoff_flow)
	$(call handoff_stage,handoff_spef,$(FLOW_OUT)/final.odb flow/handoff_spef.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules,emgc_chip.spef,openroad -exit -no_init flow/handoff_spef.tcl)

# Each corner in a session of its own, since a model written with several corners loaded takes
# the clock-to-output of the slowest and hides the fast corner's hold margins
handoff-liberty: $(addprefix handoff-liberty-,$(handoff_corners))

$(addprefix handoff-liberty-,$(handoff_corners)): handoff-liberty-%: handoff-spef
	$(call handoff_stage,handoff_liberty_$*,$(FLOW_OUT)/final.odb $(HANDOFF_OUT)/emgc_chip.spef flow/handoff_liberty.tcl flow/corners.tcl flow/kit.tcl $(handoff_constraints) $(handoff_kit_libraries),emgc_chip_$*.lib,env HANDOFF_CORNER=$* openroad -exit -no_init flow/handoff_liberty.tcl)

# Every forwarded clock must reach its pad from the clock that the SDC names as its master, or the
# port budgets against it are timed against an ideal edge
handoff-clocks: handoff-liberty
	@status=0; \
	for corner in $(handoff_corners); do \
	  report=$(HANDOFF_OUT)/emgc_chip_$${corner}_clocks.txt; \
	  test -f $$report || { echo "handoff-clocks: no $$report"; status=1; continue; }; \
	  grep -E "^(PASS|FAIL) forwarded" $$report || { echo "FAIL forwarded clocks $$corner: no verdict"; status=1; }; \
	  ! grep -q "^FAIL" $$report || status=1; \
	done; \
	exit $$status

# Scan shift and memory BIST simulations of the hand-off netlist, by the own checks' targets
handoff_kit_models = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/*.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/*.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(handoff_macros),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v))

handoff-scan: handoff-abstract
	$(call handoff_stage,handoff_scan,$(HANDOFF_OUT)/emgc_chip.v $(HANDOFF_OUT)/scan_chains.txt checks/scan_shift.py checks/scan_shift_tb.sv checks/scan_shift_cells.v checks/scan.mk $(handoff_kit_models),handoff_scan.log,$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(HANDOFF_OUT)/emgc_chip.v SCAN_CHAINS=$(HANDOFF_OUT)/scan_chains.txt SCAN_BUILD=$(HANDOFF_OUT)/scan,SCAN PASS)

# mbist-check reads final.v from FLOW_OUT, so the netlist is linked under that name
handoff-mbist: handoff-abstract
	@mkdir -p $(HANDOFF_OUT)/mbist
	@ln -sfn ../emgc_chip.v $(HANDOFF_OUT)/mbist/final.v
	$(call handoff_stage,handoff_mbist,$(HANDOFF_OUT)/emgc_chip.v checks/mbist_jtag.sv checks/mbist_jtag.v checks/mbist_jtag.py checks/verif.mk $(handoff_kit_models),handoff_mbist.log,$(MAKE) --no-print-directory mbist-check FLOW_OUT=$(HANDOFF_OUT)/mbist VERIF_OUT=$(HANDOFF_OUT)/mbist,MBIST PASS)

# The committed views are copies of the built ones, and the sign-off's rebuilt check holds them to
# the views that the last build wrote
views: handoff-abstract handoff-liberty
	mkdir -p views
	cp $(HANDOFF_OUT)/emgc_chip.lef $(addprefix $(HANDOFF_OUT)/emgc_chip_,$(addsuffix .lib,$(handoff_corners))) views/

# The sign-off's rebuilt check reads the built views
signoff: handoff-views

# Per-corner parasitics and SDF, and the timing-annotated scan and BIST simulations
include flow/handoff_sdf.mk checks/timed.mk checks/timed_mbist.mk
