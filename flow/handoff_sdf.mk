# Per-corner parasitics, SDF and clock arrivals of the final netlist, for the annotated simulations

.PHONY: handoff-sdf handoff-sdf-spef $(addprefix handoff-sdf-,$(handoff_corners)) handoff-sdf-fault

handoff-sdf: $(addprefix handoff-sdf-,$(handoff_corners))

handoff_sdf_rules = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
handoff_sdf_lef = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
handoff_sdf_libraries = $(handoff_kit_libraries) $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib)

# One extraction with the kit's rules, then the maximum and minimum RC scaled from it as sign-off
# takes them. emgc_chip.spef stays as it is, since the committed Liberty views are built from it.
handoff-sdf-spef: $(handoff_flow)
	$(call handoff_stage,handoff_sdf_spef,$(FLOW_OUT)/final.odb flow/handoff_sdf_spef.tcl flow/handoff_sdf_spef.py flow/kit.tcl $(handoff_sdf_rules) $(handoff_sdf_lef),emgc_chip_fast.spef,bash -c 'openroad -exit -no_init flow/handoff_sdf_spef.tcl && python3 flow/handoff_sdf_spef.py scale $(HANDOFF_OUT)/emgc_chip_typ.spef --slow $(HANDOFF_OUT)/emgc_chip_slow.spef --fast $(HANDOFF_OUT)/emgc_chip_fast.spef')

# Each corner in a session of its own with only its views loaded. The check holds the SDF to the
# hand-off netlist and writes the clock-arrival table from the SDF's own delays.
$(addprefix handoff-sdf-,$(handoff_corners)): handoff-sdf-%: handoff-sdf-spef handoff-abstract
	$(call handoff_stage,handoff_sdf_$*,$(FLOW_OUT)/final.odb $(HANDOFF_OUT)/emgc_chip_$*.spef $(HANDOFF_OUT)/emgc_chip.v flow/handoff_sdf.tcl flow/handoff_sdf_corner.tcl flow/handoff_sdf.sdc flow/handoff_sdf_check.py flow/corners.tcl flow/kit.tcl $(handoff_sdf_libraries),emgc_chip_$*_clock_arrivals.txt,bash -c 'HANDOFF_CORNER=$* openroad -exit -no_init flow/handoff_sdf.tcl && python3 flow/handoff_sdf_check.py --corner $* --sdf $(HANDOFF_OUT)/emgc_chip_$*.sdf --netlist $(HANDOFF_OUT)/emgc_chip.v --paths $(HANDOFF_OUT)/emgc_chip_$*_clock_paths.txt --arrivals $(HANDOFF_OUT)/emgc_chip_$*_clock_arrivals.txt',SDF PASS $*)

# The fast SDF with one leaf buffer raised, for the hold-failure run of the annotated shift
# simulation. It stays in a folder of its own and is no hand-off view.
handoff-sdf-fault: handoff-sdf-fast
	$(call handoff_stage,handoff_sdf_fault,$(FLOW_OUT)/final.odb $(FLOW_OUT)/scan_chains.txt $(HANDOFF_OUT)/emgc_chip_fast.spef $(HANDOFF_OUT)/emgc_chip_fast.sdf flow/handoff_sdf_fault.tcl flow/handoff_sdf_fault.py flow/handoff_sdf_corner.tcl flow/handoff_sdf.sdc flow/corners.tcl flow/kit.tcl $(handoff_sdf_libraries),fault/emgc_chip_fast_fault.sdf,bash -c 'HANDOFF_CORNER=fast openroad -exit -no_init flow/handoff_sdf_fault.tcl && python3 flow/handoff_sdf_fault.py --sdf $(HANDOFF_OUT)/emgc_chip_fast.sdf --fault $(HANDOFF_OUT)/fault/emgc_chip_fast_fault.txt --out $(HANDOFF_OUT)/fault/emgc_chip_fast_fault.sdf')
