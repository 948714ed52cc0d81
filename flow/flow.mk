# Flow stages from RTL to the placed database. Each stage keeps a hash of its inputs beside its
# output and runs again only when that hash changes, so a touched but unchanged file costs nothing.

FLOW_OUT ?= build/flow
FLOW_THREADS ?= 8
DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/func.sdc

flow_env = DESIGN_JSON=$(DESIGN_JSON) FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=$(FLOW_SDC) TMPDIR=/tmp
flow_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
flow_constraints = $(filter-out constraints/capture.sdc constraints/shift.sdc constraints/mbist.sdc,\
  $(sort $(wildcard constraints/*.sdc constraints/*.tcl)))
test_constraints = constraints/capture.sdc constraints/shift.sdc
flow_tools = { yosys -V; openroad -version; } 2>/dev/null

# $(call flow_stage,NAME,INPUTS,OUTPUT,COMMAND)
define flow_stage
	@mkdir -p $(FLOW_OUT)
	@hash=$$( { sha256sum $(2); $(flow_tools); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_OUT)/$(3) ] && [ "$$hash" = "$$(cat $(FLOW_OUT)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_OUT)/$(1).hash; \
	  echo "$(1): running, log in $(FLOW_OUT)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(flow_env) $(4) > $(FLOW_OUT)/$(1).log 2>&1; then tail -n 30 $(FLOW_OUT)/$(1).log; exit 1; fi; \
	  echo "$$hash" > $(FLOW_OUT)/$(1).hash; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan macros pdn place

# Synthesis hashes only the design file's entries that it reads, so that a new bench run does not
# rebuild the layout. The list is replaced only when it changes, and then by a rename, since makes
# side by side (make handoff's) run this recipe at the same moment and one must never hash the file
# while another rewrites it.
synth:
	@mkdir -p $(FLOW_OUT)
	@python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	  json.dump({key: design.get(key) for key in ("top", "files", "inc", "defines", "macros", "clocks")}, sys.stdout, sort_keys=True)' \
	  > $(FLOW_OUT)/synth_inputs.json.$$$$; \
	if cmp -s $(FLOW_OUT)/synth_inputs.json.$$$$ $(FLOW_OUT)/synth_inputs.json; then rm -f $(FLOW_OUT)/synth_inputs.json.$$$$; \
	else mv $(FLOW_OUT)/synth_inputs.json.$$$$ $(FLOW_OUT)/synth_inputs.json; fi
	$(call flow_stage,synth,flow/synth.tcl $(FLOW_OUT)/synth_inputs.json $(flow_rtl),synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call flow_stage,floorplan,flow/floorplan.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/synth.hash,floorplan.odb,openroad -exit -no_init flow/floorplan.tcl)

macros: floorplan
	$(call flow_stage,macros,flow/macros.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/floorplan.hash,macros.odb,openroad -exit -no_init flow/macros.tcl)

pdn: macros
	$(call flow_stage,pdn,flow/pdn.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/macros.hash,pdn.odb,openroad -exit -no_init flow/pdn.tcl)

place: pdn
	$(call flow_stage,place,flow/place.tcl flow/scan.tcl flow/spares.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/pdn.hash,place.odb,openroad -exit -no_init flow/place.tcl)

# Stages after placement: clock tree, routing, fill and the GDS. Their timing is repaired and
# reported at the slow and fast corners.
.PHONY: cts test_hold route finish eco close gds

cts: place
	$(call flow_stage,cts,flow/cts.tcl flow/clock_spine.tcl flow/corners.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/place.hash,cts.odb,openroad -exit -no_init flow/cts.tcl)

test_hold: cts
	$(call flow_stage,test_hold,flow/test_hold.tcl flow/corners.tcl flow/kit.tcl $(flow_constraints) $(test_constraints) $(FLOW_OUT)/cts.hash,test_hold.odb,bash -c '\
	  FLOW_SDC=constraints/capture.sdc HOLD_FROM=cts HOLD_TO=capture_hold openroad -exit -no_init flow/test_hold.tcl && \
	  FLOW_SDC=constraints/shift.sdc HOLD_FROM=capture_hold HOLD_TO=shift_hold openroad -exit -no_init flow/test_hold.tcl && \
	  FLOW_SDC=constraints/func.sdc HOLD_FROM=shift_hold HOLD_TO=test_hold openroad -exit -no_init flow/test_hold.tcl')

route: test_hold
	$(call flow_stage,route,flow/route.tcl flow/corners.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/test_hold.hash,route.odb,openroad -exit -no_init flow/route.tcl)

finish: route
	$(call flow_stage,finish,flow/finish.tcl flow/corners.tcl flow/kit.tcl $(flow_constraints) $(FLOW_OUT)/route.hash,finish.odb,openroad -exit -no_init flow/finish.tcl)

# Repair on the finished database, one corner per session, and a new detailed route with the decap
eco: finish
	$(call flow_stage,eco,flow/eco.tcl flow/corners.tcl flow/kit.tcl $(flow_constraints) $(test_constraints) constraints/mbist.sdc $(FLOW_OUT)/finish.hash,eco_route.odb,openroad -exit -no_init flow/eco.tcl)

# Timing and extraction after the last detailed route, with repair rounds until both meet. It
# writes the final database, DEF, netlist and extraction.
close: eco
	$(call flow_stage,close,flow/close.tcl flow/junctions.tcl flow/spef_check.py flow/corners.tcl flow/kit.tcl $(flow_constraints) $(test_constraints) constraints/mbist.sdc $(FLOW_OUT)/eco.hash,final.odb,openroad -exit -no_init flow/close.tcl)

gds: close
	$(call flow_stage,gds,flow/gds.py flow/fill.py $(FLOW_OUT)/close.hash,final.gds,klayout -zz -r flow/gds.py)
