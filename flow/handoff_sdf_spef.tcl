# Nominal parasitics of the final layout, which handoff_sdf_spef.py scales to each corner
source [file dirname [info script]]/kit.tcl
set top [dict get $design top]

read_db $out/final.odb

# Cut resistances
# The flow left its own via estimates from setRC.tcl in the database. They are set back to the
# kit's values from its technology LEF, as sign-off extracts with those.
set technology [ord::get_db_tech]
set handle [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set type ""
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set type ""
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne ""} {
    regexp {^\s+TYPE\s+(\w+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$technology findLayer $layer] setResistance $ohms
      puts "cut $layer $ohms ohm"
      incr cuts
    }
  }
}
close $handle
if {$cuts < 7} { error "found $cuts cut resistances in the kit's technology LEF, expected 7" }

# Extraction with the kit's rules, which hold one nominal model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)/${top}_typ.spef
