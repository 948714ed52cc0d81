# The final database at one corner alone, with that corner's parasitics, for the SDF sessions
source [file dirname [info script]]/corners.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_OUT)
set top [dict get $design top]

# Kit views
# The kit characterizes its SRAMs at the typical process only, and their views follow each
# corner's voltage and temperature alone (the fast one at -55 C). SRAM delays in the SDF are
# therefore estimates.
set typical_views {
  sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_typ_1p20V_25C
  sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_typ_1p2V_3p3V_25C
  _bist_slow_1p08V_125C _bist_typ_1p20V_25C
}
foreach library $libraries {
  switch $corner {
    slow { set view $library }
    typ { set view [string map $typical_views $library] }
    fast { set view [fast_view $library] }
    default { error "unknown corner $corner" }
  }
  # Standard cells from the platform's copy of the kit library, which sign-off times with. The
  # kit's own release adds pin capacitance ranges that move clock stages by 1 to 2%.
  set view [string map [list $::kit/sg13g2_stdcell/lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib] $view]
  if {![file exists $view]} { error "no kit view $view" }
  read_liberty $view
}

# A port or a pin by its full name, which holds brackets in this flat netlist
proc find_pin {name} {
  if {[string first / $name] < 0} {
    return [sta::get_port_pin_error port $name]
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} { error "no pin $name" }
  return $pin
}

# Early and late arrival of a rise at a pin, from a clock's rising edge: {min|max {seconds path clock}}.
# Every stage of this tree passes the rise on. With data set, a register's launch counts too, for the
# source paths of the divided clocks.
proc rising_arrival {pin clocks {data 0}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^( \(clock prop\))?} [$path tag] -> clock propagated]} continue
      if {$clock ni $clocks || ($propagated eq "" && !$data)} continue
      set arrival [$path arrival]
      if {![dict exists $found $side]
          || [tcl::mathfunc::$side $arrival [lindex [dict get $found $side] 0]] != [lindex [dict get $found $side] 0]} {
        dict set found $side [list $arrival $path $clock]
      }
    }
    $paths finish
  }
  return $found
}

read_db $out/final.odb
read_sdc [file dirname [info script]]/handoff_sdf.sdc
set_propagated_clock [all_clocks]

# The timer leaves the flops' reset-to-output arcs out of delay calculation unless asked, and
# write_sdf then writes each of them as a zero delay
set sta_preset_clear_arcs_enabled 1

read_spef $handoff/${top}_$corner.spef

# Annotation
# Only the spare cells, whose outputs are open, and the pads' outer pins with the ports beyond
# them carry no parasitics. Any other driver without them would leave its net at zero wire delay.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [string map {\\ {}} [string trim $line]]
  if {$pin eq "" || [string match Found* $pin]} continue
  if {[string match spare_* $pin] || [string match u_pads/*/pad $pin] || [string first / $pin] < 0} continue
  lappend bare $pin
}
puts "parasitics $corner: $unannotated drivers unannotated, [llength $bare] of them outside the spare cells and pads, $partial partially"
if {[llength $bare] || $partial} {
  error "drivers without parasitics: [lrange $bare 0 9]"
}
