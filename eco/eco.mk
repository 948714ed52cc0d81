# Revision B1: a metal-only ECO on the release 1.0 database. The RTL and bench changes are patches
# that are applied to a copy of rtl/ and tb/ in build/b1/src, which eco/design.json describes.

B1_OUT ?= build/b1
B1_SRC = $(B1_OUT)/src
B1_FLOW = $(B1_OUT)/flow
b1_patches = $(sort $(wildcard eco/b1_*.patch))

.PHONY: b1-design b1-source b1-synth

# eco/design.json is generated from design.json by eco/design.py
b1-design:
	python3 eco/design.py > eco/design.json

# Each run patches a folder of its own, named by its shell's process id, since make signoff's second
# lane can run this recipe in two makes at once; the copy in B1_SRC is replaced only when it changes.
b1-source:
	@python3 eco/design.py | cmp -s - eco/design.json || \
	  { echo "b1-source: eco/design.json is older than design.json; run make b1-design"; exit 1; }
	@new=$(B1_SRC).new.$$$$; rm -rf $$new; mkdir -p $$new; \
	cp -r rtl tb $$new/; \
	for patch in $(b1_patches); do patch -s -p1 -d $$new < $$patch || exit 1; done; \
	if [ -d $(B1_SRC) ] && diff -rq $(B1_SRC) $$new > /dev/null; then rm -rf $$new; \
	else rm -rf $(B1_SRC); mv $$new $(B1_SRC); echo "b1-source: patched copy in $(B1_SRC)"; fi

# B1's reference netlist, from the patched RTL with 1.0's synthesis script
b1-synth: b1-source
	@$(MAKE) --no-print-directory synth FLOW_OUT=$(B1_FLOW) DESIGN_JSON=eco/design.json

# B1's bench, coverage and mutants on the patched copy, as CI runs them for 1.0
.PHONY: b1-bench
b1-bench: b1-source
	signoff run signoff/emgc_chip_b1.toml --only lock,design,bench,coverage,mutants --out build/signoff/b1-bench

# Metal-only ECO on the release database. The change script edits connections of spare cells and
# leaves the changed nets in ::eco_nets. Only those nets are routed again, in a scratch session that
# holds every other net as special wiring, and their new wiring is spliced into the release
# database. An incremental route on the database itself moved 146 untouched nets and opened a clock
# net.
B1_BASE := $(FLOW_OUT)
B1_CHANGES ?= eco/b1_eco.tcl
eco_scripts = eco/run_eco.sh eco/patch.tcl eco/scratch_route.py eco/splice.py eco/record.py eco/wire_shapes.py

.PHONY: b1-eco b1-gds

b1-eco: private FLOW_OUT = $(B1_FLOW)
b1-eco: private DESIGN_JSON = eco/design.json
b1-eco: gds b1-synth
	$(call flow_stage,eco,$(eco_scripts) $(B1_CHANGES) flow/eco.tcl flow/corners.tcl flow/kit.tcl $(flow_constraints) $(test_constraints) constraints/mbist.sdc $(B1_BASE)/eco.hash,final.odb,ECO_BASE=$(B1_BASE) ECO_CHANGES=$(B1_CHANGES) bash eco/run_eco.sh)
	@tail -n 18 $(B1_FLOW)/eco_report.txt

# GDS by the release script, then a check that it differs from the release GDS only on the layers
# of the changed wiring, fill included
b1-gds: private FLOW_OUT = $(B1_FLOW)
b1-gds: private DESIGN_JSON = eco/design.json
b1-gds: b1-eco
	$(call flow_stage,gds,flow/gds.py flow/fill.py eco/gds_layers.py $(B1_FLOW)/eco.hash $(B1_BASE)/gds.hash,final.gds,ECO_BASE=$(B1_BASE) bash -c 'klayout -zz -r flow/gds.py && klayout -zz -r eco/gds_layers.py')
	@cat $(B1_FLOW)/gds_layers.txt

# B1's hand-off views, scan and BIST simulations, in a folder of their own; make handoff builds
# them after 1.0's
B1_HANDOFF = $(B1_OUT)/handoff
.PHONY: b1-handoff
b1-handoff: b1-gds
	@cmp -s $(B1_BASE)/scan_chains.txt $(B1_FLOW)/scan_chains.txt || cp $(B1_BASE)/scan_chains.txt $(B1_FLOW)/
	@$(MAKE) --no-print-directory handoff FLOW_OUT=$(B1_FLOW) HANDOFF_OUT=$(B1_HANDOFF) \
	  DESIGN_JSON=eco/design.json IDCODE=2E3C0001

ifeq ($(FLOW_OUT),build/flow)
handoff: b1-handoff
endif

# B1's views alone. make signoff builds them before both sign-offs start, because B1's rebuilt check
# reads them, and they are committed in views/b1, which 1.0's rebuilt patterns do not match.
.PHONY: b1-handoff-views b1-views
b1-handoff-views: b1-gds
	@cmp -s $(B1_BASE)/scan_chains.txt $(B1_FLOW)/scan_chains.txt || cp $(B1_BASE)/scan_chains.txt $(B1_FLOW)/
	@$(MAKE) --no-print-directory handoff-views FLOW_OUT=$(B1_FLOW) HANDOFF_OUT=$(B1_HANDOFF) \
	  DESIGN_JSON=eco/design.json IDCODE=2E3C0001

b1-views: b1-handoff-views
	mkdir -p views/b1
	cp $(B1_HANDOFF)/emgc_chip.lef $(addprefix $(B1_HANDOFF)/emgc_chip_,$(addsuffix .lib,$(handoff_corners))) views/b1/

signoff: b1-handoff-views

# Picture of B1's layout with the spares that the ECO used and its rerouted wiring marked
.PHONY: b1-picture
b1-picture: b1-gds
	PICTURE_DB=$(B1_FLOW)/final.odb PICTURE_BOXES=$(B1_FLOW)/eco.boxes PICTURE_NETS=$(B1_FLOW)/eco_nets.txt \
	  PICTURE_SPARES=$(B1_FLOW)/eco_spares.txt openroad -python -exit -no_init eco/picture_boxes.py > $(B1_FLOW)/picture.log
	klayout -zz -r eco/picture.py -rd boxes=$(B1_FLOW)/eco.boxes -rd png=$(B1_FLOW)/eco.png
