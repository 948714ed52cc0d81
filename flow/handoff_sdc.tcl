# SDC of one mode for the hand-off, written out flat
source [file dirname [info script]]/kit.tcl
set mode $::env(HANDOFF_MODE)

read_db $out/final.odb
read_kit_libraries

# The sources read common files beside them, so the hand-off takes the constraints as the timer
# holds them. The written reasons for every exception stay in constraints/.
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)/[dict get $design top]_$mode.sdc
