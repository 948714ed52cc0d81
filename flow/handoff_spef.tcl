# Parasitics of the final layout for the hand-off
source [file dirname [info script]]/kit.tcl

read_db $out/final.odb

# The platform's rules hold one model (DensityModel 0), so this one SPEF serves the slow, typical
# and fast corners alike, as it does in the flow's own timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)/[dict get $design top].spef
