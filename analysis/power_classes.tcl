# Power of every cell of the final layout in one workload window, and cell swaps priced in power
set_thread_count 3

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set step $::env(CLASS_STEP)
set window $::env(CLASS_WINDOW)
set out $::env(CLASS_OUT)
file mkdir $out

# Libraries, layout and constraints
if {$step eq "cells"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach library $::env(CLASS_SRAM_LIBS) {
    read_liberty $library
  }
  read_db $::env(CLASS_ODB)
  read_spef $::env(CLASS_SPEF)
} else {
  # Power at the typical corner, timing at CLASS_CORNER (slow or fast) alone beside it. Both
  # corners read the kit's own SRAM views, because the copies with a combinational output arc
  # would carry the clock into the read paths and differ in their arcs from the other corner.
  set timing_corner $::env(CLASS_CORNER)
  define_corners typ $timing_corner
  set views [dict filter {
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C _typ_1p20V_25C}
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C _fast_1p32V_m55C}
  } key typ $timing_corner]
  dict for {corner names} $views {
    lassign $names stdcell io sram
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$stdcell.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$io.lib
    foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/$macro$sram.lib
    }
  }
  read_db $::env(CLASS_ODB)
  read_spef -corner typ $::env(CLASS_SPEF)
  read_spef -corner $timing_corner $::env(CLASS_SPEF_CORNER)
}
read_sdc $::env(CLASS_SDC)

# The power check keeps the mode's ideal clocks, so its clock pins see the ideal slew. The
# propagated view gives the tree's real slews at those pins for comparison.
if {$step ne "cells" || $::env(CLASS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# With two corners loaded a forwarded clock takes the other corner's latency, and hold at the
# ports that it times reads -1.8 ns at the fast corner. Those ports are left out of hold here.
if {$step ne "cells"} {
  set forwarded [get_clocks -quiet {clk_ul_o clk_fe_o*}]
  set_false_path -hold -to $forwarded
  set_false_path -hold -from $forwarded
}
set_cmd_units -time ns -capacitance pF
suppress_message STA 310

# Window activity
# Every pin of a net takes the net's toggle rate and duty from the gate-level run. A net of the
# run that the layout lacks stops the session, because its power would silently go missing.
set activity [open $::env(CLASS_ACTIVITY)/$window.txt]
gets $activity span
set missing 0
while {[gets $activity line] >= 0} {
  lassign $line name density duty
  set toggles($name) [list $density $duty]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
}
close $activity
if {$missing > 0} {
  puts "ERROR $window: $missing nets of the run are not in the layout"
  exit 1
}
foreach pin [get_pins -hierarchical */SC?] {
  if {[$pin net] eq "NULL"} {
    set_power_activity -pins $pin -density 0 -duty 0
  }
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Activity of a pin from its net's line, read here because each query of a pin's activity
# property propagates the whole design again
proc pin_activity {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return {0 0}
  }
  set name [get_full_name $net]
  if {![info exists ::toggles($name)]} {
    error "no activity for net $name"
  }
  return $::toggles($name)
}

# Swaps
# downsize takes data cells with CLASS_SLACK of setup slack one drive down, and leaves takes the
# clock buffers that drive only registers. Both report power and timing before and after.
if {$step in {downsize leaves}} {
  set scene [sta::find_scene typ]
  set timing_scene [sta::find_scene $timing_corner]
  set clock_pins [get_pins -hierarchical -filter "is_register_clock==1"]

  proc timing_line {label} {
    set line "$label: power [format %.6f [expr {[lindex [sta::design_power $::scene] 3] * 1e3}]] mW"
    append line " $::timing_corner setup [sta::format_time [sta::worst_slack_scene $::timing_scene max] 3] ns"
    append line " hold [sta::format_time [sta::worst_slack_scene $::timing_scene min] 3] ns"
    append line " tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
    append line " slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    set worst 0.0
    foreach pin $::clock_pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    append line " register clock slew [format %.3f $worst] ns"
    puts $line
  }
  timing_line before

  set swaps {}
  foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family drive] || $drive <= 1} continue
    set smaller ""
    foreach size {8 4 2 1} {
      if {$size < $drive && [get_lib_cells -quiet */${family}_$size] ne ""} {
        set smaller ${family}_$size
        break
      }
    }
    if {$smaller eq ""} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    if {[llength $outputs] == 0} continue

    if {$step eq "downsize"} {
      # Data cells whose every output keeps the floor of setup slack at the timing corner. Clock
      # cells, hold delay cells, electrical repair buffers, spares and pads keep their size.
      # The spine between a divider and its clock mux carries no clock in the constraints, so
      # the clock cells are also known by name.
      if {[regexp {^(hold|port_hold|eco_port_hold|fanout|wire|max_cap|load_slew|spare_|clk|clock_spine|root_|divider_ticks|delaybuf)} $name]} continue
      set keep 0
      foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {[get_property $pin clocks] ne "" || $slack eq "" || $slack < $::env(CLASS_SLACK)} {
          set keep 1
        }
      }
    } else {
      # Clock buffers that drive register clock pins and nothing else
      set keep [expr {$cell ne "sg13g2_buf_8"}]
      foreach pin $outputs {
        if {[get_property $pin clocks] eq ""} { set keep 1 }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
          if {![get_property $load is_register_clock]} { set keep 1 }
        }
      }
    }
    if {!$keep} {
      lappend swaps [list $inst $name $cell $smaller]
    }
  }

  set record [open $out/${step}_$window.tsv w]
  puts $record "instance\tfrom\tto"
  foreach swap $swaps {
    lassign $swap inst name cell smaller
    replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
    puts $record "$name\t$cell\t$smaller"
  }
  close $record
  puts "swapped [llength $swaps] cells"
  timing_line after
  puts "CLASSES DONE"
  exit
}

report_power -digits 6 > $out/$window.rpt

# Every cell's power with the measured activity
set scene [sta::cmd_scene]
set table [open $out/cells_$window.tsv w]
puts $table "instance\tcell\toutputs\tclock_outputs\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set outputs 0
  set clock_outputs 0
  set clock_pin ""
  if {[$inst liberty_cell] ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        incr outputs
        if {[get_property $pin clocks] ne ""} { incr clock_outputs }
      } elseif {$direction eq "input" && [get_property $pin is_register_clock]} {
        set clock_pin $pin
      }
    }
  }
  if {$clock_pin ne "" && ![string match RM_* $cell]} {
    lappend registers [list $inst $clock_pin]
  }
  puts $table [join [list [plain $inst] $cell $outputs $clock_outputs {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# Connectivity of the cells that have a Liberty view, for the unit of each cell
set table [open $out/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" || [string match sg13g2_fill_* [get_property $inst ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
    puts $table [join [list [plain $inst] [get_property $pin lib_pin_name] [get_property $pin direction] [plain $net]] \t]
  }
}
close $table

# Registers' state before the clock-pin pass
set table [open $out/registers_$window.tsv w]
puts $table "instance\tclock_pin\tclock_density\tclock_cap_pf\tq_density\tinternal_w\tclock_internal_w"
set rows {}
foreach register $registers {
  lassign $register inst clock_pin
  set q_density 0.0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      set q_density [expr {max($q_density, [lindex [pin_activity $pin] 0])}]
    }
  }
  set pin_name [get_property $clock_pin lib_pin_name]
  set library_pin [get_lib_pins */[get_property $inst ref_name]/$pin_name]
  lappend rows [list $inst $pin_name [lindex [pin_activity $clock_pin] 0] \
    [get_property $library_pin capacitance] $q_density [lindex [sta::instance_power $inst $scene] 0]]
}

# Clock-pin pass
# Every other pin of a register keeps its duty and stops toggling, so the register's internal
# power is then the part that the clock edges alone draw.
foreach register $registers {
  lassign $register inst clock_pin
  foreach pin [get_pins -of_objects $inst] {
    if {$pin eq $clock_pin || [$pin is_pwr_gnd]} continue
    set_power_activity -pins $pin -density 0 -duty [lindex [pin_activity $pin] 1]
  }
}
foreach row $rows {
  set inst [lindex $row 0]
  puts $table [join [list [plain $inst] {*}[lrange $row 1 end] [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table
puts "registers [llength $registers]"
puts "CLASSES DONE"
