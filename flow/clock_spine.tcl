# Clock spine from the root gates to taps in the channels, sourced by cts.tcl once the root cells
# stand at the foot of the east gap. The builder then grows only the local tree under each tap.

set spine_master [[ord::get_db] findMaster sg13g2_buf_16]
set spine_spacing 800.0
set units [$block getDbUnitsPerMicron]

# Stage delay model
# A buf_16 stage at the slow corner, from the kit's table at 0.1 ns input slew, driving its wire on
# Metal5 (the flow's layer RC) and the next buf_16. It sets how many repeaters each path needs so
# that every tap of every gate sees about the same delay from its gate.
set wire_resistance 0.684
set wire_capacitance 0.0857
set buffer_input 15.9
proc stage_delay {length} {
  set load [expr {$::wire_capacitance * $length + $::buffer_input}]
  set driver [expr {0.127 + 0.115 * $load / 374.0}]
  set wire [expr {$::wire_resistance * $length * (0.5 * $::wire_capacitance * $length + $::buffer_input) * 1e-6}]
  return [expr {$driver + $wire}]
}
proc path_delay {length stages} {
  return [expr {$stages * [stage_delay [expr {double($length) / $stages}]]}]
}

# Floorplan references: the gap centres between the macro columns and the line between rows B and C
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [lindex [split [plain_name $inst] /] 0]
  if {$name in {u_t1 u_bank0a u_bank1a u_bank0b u_bank2a}} { dict set boxes $name [$inst getBBox] }
}
if {[dict size $boxes] != 5} { error "clock spine: macros for the floorplan references are missing" }
set west_gap [expr {([[dict get $boxes u_t1] xMax] + [[dict get $boxes u_bank0a] xMin]) / 2.0 / $units}]
set east_gap [expr {([[dict get $boxes u_bank0a] xMax] + [[dict get $boxes u_bank1a] xMin]) / 2.0 / $units}]
set middle_line [expr {([[dict get $boxes u_bank0b] yMax] + [[dict get $boxes u_bank2a] yMin]) / 2.0 / $units}]

proc region_of {x y} {
  set channel [expr {$y < $::middle_line ? "south" : "north"}]
  if {$x < $::west_gap} {
    set column west
  } elseif {$x < $::east_gap} {
    set column middle
  } else {
    set column east
  }
  return ${channel}_$column
}

proc place_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::spine_master $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::spine_cells $inst
  return $output
}

# Repeaters evenly along an L-shaped path, vertical first; the last one stands at the end point
proc place_chain {prefix x0 y0 x1 y1 stages input} {
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [place_buffer ${prefix}_$stage $x $y $net]
  }
  return $net
}

# Root gates, the front-end clock mux, the divide-by-2 flop and the regions of their sinks. The
# front-end clock reaches the fe_clk_o pads along the whole west side, 4.6 mm from the root at the
# farthest. The divide-by-2 flop drives the uplink clock mux, which the placer puts among the
# uplink registers in the first channel; a single buf_16 on that bare net left 1.07 ns of wire
# ahead of the mux. Its tick logic stays on the flop, behind its own buffer.
set gates {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match u_clock_reset/*gate*/u_cell $name] || $name in {root_gate_free u_clock_reset/u_fe_mux/u_cell}
      || [regexp {^u_clock_reset/divider_q\\?\[0\\?\]} $name]} {
    lappend gates $inst
  }
}
proc spine_load {pin} {
  return [expr {[$pin isInputSignal] && ![string match divider_ticks_* [[$pin getInst] getName]]}]
}
set gates [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $gates]
proc clock_output {inst} {
  foreach pin {GCLK X Q} {
    set found [$inst findITerm $pin]
    if {$found ne "NULL"} { return $found }
  }
  error "clock spine: [plain_name $inst] has no clock output"
}
set plan {}
foreach gate $gates {
  set output [[clock_output $gate] getNet]
  set regions [dict create]
  foreach sink [$output getITerms] {
    if {![spine_load $sink]} continue
    lassign [$sink getAvgXY] found x y
    dict lappend regions [region_of [expr {double($x) / $units}] [expr {double($y) / $units}]] $sink
  }
  lappend plan [list $gate $output $regions]
}

# Path lengths and stage counts. Each channel a gate reaches gets one riser up the east gap to the
# height of its sinks, and each region a branch from the riser's top to the centroid of its sinks.
set root_box [[lindex $gates 0] getBBox]
set root_x $east_gap
set root_y [expr {[$root_box yMin] / double($units)}]
set paths {}
foreach entry $plan {
  lassign $entry gate output regions
  set risers [dict create]
  dict for {region sinks} $regions {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks] / $units}]
    set centre_y [expr {$sum_y / [llength $sinks] / $units}]
    dict lappend risers [lindex [split $region _] 0] [list $region $centre_x $centre_y $sinks]
  }
  dict for {channel branches} $risers {
    set top 0.0
    foreach branch $branches { set top [expr {$top + [lindex $branch 2]}] }
    set top [expr {$top / [llength $branches]}]
    set riser [expr {abs($top - $root_y)}]
    set riser_stages [expr {max(1, int(ceil($riser / $spine_spacing)))}]
    foreach branch $branches {
      lassign $branch region centre_x centre_y sinks
      set length [expr {abs($centre_x - $root_x) + abs($centre_y - $top)}]
      set stages [expr {max(1, int(ceil($length / $spine_spacing)))}]
      lappend paths [list $gate $output $channel $top $riser $riser_stages $region $centre_x $centre_y $length $stages $sinks]
    }
  }
}

# Balance: the slowest path sets the delay, and every other branch takes the repeater count that
# brings its delay nearest to it
set slowest 0.0
foreach path $paths {
  lassign $path gate output channel top riser riser_stages region centre_x centre_y length stages
  set slowest [expr {max($slowest, [path_delay $riser $riser_stages] + [path_delay $length $stages])}]
}
set balanced {}
foreach path $paths {
  lassign $path gate output channel top riser riser_stages region centre_x centre_y length stages
  set best $stages
  set best_error inf
  for {set count $stages} {$count <= $stages + 8} {incr count} {
    set error [expr {abs([path_delay $riser $riser_stages] + [path_delay $length $count] - $slowest)}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  lappend balanced [lreplace $path 10 10 $best]
}

# Build: a buf_16 right at each gate's output, the risers, the branches and a tap per region
set spine_cells {}
set spine_taps {}
set report [open $out/clock_spine.txt w]
puts $report [format "%-40s %-13s %6s %8s %8s %6s %6s %9s" gate region sinks riser_um branch_um stages taps delay_ns]
set index 0
foreach entry $plan {
  lassign $entry gate output regions
  lassign [$gate getLocation] gate_x gate_y
  foreach sink [$output getITerms] {
    if {[spine_load $sink]} { $sink disconnect }
  }
  set start [place_buffer clock_spine_${index}_drive [expr {double($gate_x) / $units}] [expr {double($gate_y) / $units}] $output]
  set riser_tops [dict create]
  foreach path $balanced {
    lassign $path path_gate path_output channel top riser riser_stages region centre_x centre_y length stages sinks
    if {$path_gate ne $gate} continue
    if {![dict exists $riser_tops $channel]} {
      dict set riser_tops $channel [place_chain clock_spine_${index}_$channel $root_x $root_y $root_x $top $riser_stages $start]
    }
    set tap [place_chain clock_spine_${index}_$region $root_x $top $centre_x $centre_y $stages [dict get $riser_tops $channel]]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $tap
    }
    lappend spine_taps $tap
    puts $report [format "%-40s %-13s %6d %8.0f %8.0f %6d %6d %9.3f" [plain_name $gate] $region [llength $sinks] $riser $length $riser_stages $stages \
      [expr {[path_delay $riser $riser_stages] + [path_delay $length $stages]}]]
  }
  foreach pin [$output getITerms] {
    if {[spine_load $pin] && [[$pin getInst] getName] ne "clock_spine_${index}_drive"} {
      error "clock spine: [$output getName] keeps a load besides its drive buffer"
    }
  }
  incr index
}
close $report
puts "clock spine: [llength $gates] gates, [llength $spine_taps] taps, [llength $spine_cells] buf_16 cells, slowest path [format %.3f $slowest] ns by the stage model"
