# Spare-cell groups for metal-only fixes, placed on a grid over both channels and beside u_map

set db [ord::get_db]
set spare_pitch 190.0
set spare_reach 200.0
set spare_share 0.02
set halo 10.0

# Group contents
# Nand, nor and inverters cover any small fix, the and-or-invert pair adds a term to an existing
# gate, the mux overrides or selects a signal, the buffer drives a long patch wire, and the flop
# adds a register stage. The kit has no flop without a reset, so the spare flop is a dfrbpq.
set group_cells {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_and2_1 sg13g2_buf_4 sg13g2_dfrbpq_1
}
set spare_flop sg13g2_dfrbpq_1
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Standard-cell area at this point, buffers and scan flops included
set cell_area 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
  }
}

# Obstacles: macros with their halo, and the placement blockages
set obstacles {}
set macro_rows {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($::units) - $halo}] [expr {[$box yMin] / double($::units) - $halo}] \
    [expr {[$box xMax] / double($::units) + $halo}] [expr {[$box yMax] / double($::units) + $halo}]]
  lappend macro_rows [list [expr {[$box yMin] / double($::units)}] [expr {[$box yMax] / double($::units)}]]
  if {[string match u_map* [string map {\\/ /} [$inst getName]]]} { set map_box $box }
}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}] \
    [expr {[$box xMax] / double($::units)}] [expr {[$box yMax] / double($::units)}]]
}

# Channels: the bands of the core that no macro row reaches, taller than one grid pitch
set core [$::block getCoreArea]
set core_x0 [expr {[$core xMin] / double($::units)}]
set core_x1 [expr {[$core xMax] / double($::units)}]
set channels {}
set top [expr {[$core yMin] / double($::units)}]
foreach band [concat [lsort -real -index 0 $macro_rows] [list [list [expr {[$core yMax] / double($::units)}] 0]]] {
  lassign $band low high
  if {$low - $top > $spare_pitch} {
    lappend channels [list $core_x0 [expr {$top + $halo}] $core_x1 [expr {$low - $halo}]]
  }
  set top [expr {max($top, $high)}]
}

# Grid points, centred in each channel at the grid pitch. Each axis gets the fewest points that
# leave no more than the reach less half a pitch between the outer points and the channel's edge.
set edge_room [expr {$spare_reach - $spare_pitch / 2}]
set points {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0 - 2 * $edge_room) / $spare_pitch)) + 1}]
  set rows [expr {int(ceil(($y1 - $y0 - 2 * $edge_room) / $spare_pitch)) + 1}]
  set start_x [expr {($x0 + $x1 - ($columns - 1) * $spare_pitch) / 2}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $spare_pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$start_x + $column * $spare_pitch}] [expr {$start_y + $row * $spare_pitch}] channel]
    }
  }
}
puts "spares: [llength $channels] channels, [llength $points] grid points"

# Pocket beside u_map: its macro row, from the macro's halo to the next obstacle
if {![info exists map_box]} {
  error "no u_map macro in the database"
}
set map_x0 [expr {[$map_box xMax] / double($::units) + $halo}]
set map_y0 [expr {[$map_box yMin] / double($::units)}]
set map_y1 [expr {[$map_box yMax] / double($::units)}]
set map_x1 $core_x1
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  if {$x0 >= $map_x0 && $y0 < $map_y1 && $y1 > $map_y0} { set map_x1 [expr {min($map_x1, $x0)}] }
}

# The pocket group goes where it is nearest, in Manhattan distance, to the farthest flop in the
# pocket, or to the pocket's centre while the placer leaves it empty
set flops {}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
set sums {}
set differences {}
foreach flop $flops {
  lassign $flop x y
  if {$x > $map_x0 && $x < $map_x1 && $y > $map_y0 && $y < $map_y1} {
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
}
if {[llength $sums] > 0} {
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  set pocket_point [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
} else {
  set pocket_point [list [expr {($map_x0 + $map_x1) / 2}] [expr {($map_y0 + $map_y1) / 2}]]
}
lappend points [list {*}$pocket_point pocket]

# Clock root: the root gates, the divider flops and the front-end mux are moved at the tree stage to
# the foot of the gap between the middle and east macro columns (cts.tcl), 452 um from the nearest
# channel group in the fourth full run. One group stands 20 um above that spot, inside the gap.
set column_boxes [dict create]
foreach inst [$::block getInsts] {
  set name [lindex [split [string map {\\/ /} [$inst getName]] /] 0]
  if {$name in {u_bank0a u_bank1a}} { dict set column_boxes $name [$inst getBBox] }
}
if {[dict size $column_boxes] != 2} {
  error "no u_bank0a and u_bank1a macros to place the root group between"
}
set root_point [list \
  [expr {([[dict get $column_boxes u_bank0a] xMax] + [[dict get $column_boxes u_bank1a] xMin]) / 2.0 / $::units}] \
  [expr {[[dict get $column_boxes u_bank0a] yMin] / double($::units) + 20.0}]]
lappend points [list {*}$root_point root]

# Column gaps: the soft blockages between the macro columns keep the placer out, but the tree and
# the repairs still put cells there. In the ninth run a lane flop in the middle of the west gap
# stood 390 um from the nearest channel group, so each gap gets its own column of groups, spaced
# as in the channels.
foreach blockage [$::block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y0 [expr {[$box yMin] / double($::units)}]
  set y1 [expr {[$box yMax] / double($::units)}]
  set rows [expr {max(1, int(ceil(($y1 - $y0 - 2 * $edge_room) / $spare_pitch)) + 1)}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $spare_pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$start_y + $row * $spare_pitch}]
    if {abs($x - [lindex $root_point 0]) + abs($y - [lindex $root_point 1]) < $spare_pitch / 2} continue
    lappend points [list $x $y gap]
  }
}
puts "spares: pocket beside u_map ([format %.1f $map_x0] [format %.1f $map_y0] [format %.1f $map_x1] [format %.1f $map_y1]), [llength $sums] flops in it"

# Group footprint: two rows of cells, ties included
set row_height [expr {[[$db findMaster sg13g2_nand2_1] getHeight] / double($::units)}]
set site_width [expr {[[$db findMaster sg13g2_fill_1] getWidth] / double($::units)}]
set group_width 0.0
foreach name $group_cells {
  set group_width [expr {$group_width + [[$db findMaster $name] getWidth] / double($::units)}]
}
set group_width [expr {($group_width + 4 * [$tie_master getWidth] / double($::units)) / 2 + 2 * $site_width}]

# A point whose footprint meets an obstacle moves to the nearest free point of a channel, and is
# dropped if a group already stands within half a pitch of it
proc footprint_blocked {x y} {
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x + $::group_width / 2 > $x0 && $x - $::group_width / 2 < $x1 && $y + $::row_height > $y0 && $y - $::row_height < $y1} {
      return 1
    }
  }
  return 0
}
set groups {}
set moved 0
set dropped 0
foreach point $points {
  lassign $point x y kind
  # The root and gap groups stand in the column gaps, whose soft blockages keep only the placer out
  if {$kind ni {root gap} && [footprint_blocked $x $y]} {
    set best {}
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      set free_x [expr {min(max($x, $x0 + $group_width / 2), $x1 - $group_width / 2)}]
      set free_y [expr {min(max($y, $y0 + $row_height), $y1 - $row_height)}]
      set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $free_x $free_y $distance] }
    }
    lassign $best x y
    set covered 0
    foreach group $groups {
      if {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y) < $spare_pitch / 2} { set covered 1 }
    }
    if {$covered} {
      incr dropped
      continue
    }
    incr moved
  }
  lappend groups [list $x $y $kind]
}

# Cells of each group, side by side in two rows on the site grid around the point. Every input is
# tied low through the group's own tie cells, at most eight loads each. Logic cells and their ties
# get dont_touch, and the flop stays free of it because the tree builder stops on a dont_touch flop.
set core_y0 [expr {[$core yMin] / double($::units)}]
set spare_area 0.0
set report [open $out/spares.txt w]
set ties {}
set held {}
puts $report "group x y cells"
set index 0
foreach group $groups {
  lassign $group x y kind
  set names [lreplace $group_cells end-2 end-2 [expr {$index % 2 ? "sg13g2_or2_1" : "sg13g2_and2_1"}]]
  set placed {}
  set tie_count 0
  set tie_net ""
  set loads 0
  foreach name $names {
    set master [$db findMaster $name]
    set spare [odb::dbInst_create $::block $master spare_${index}_[llength $placed]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
    if {$name eq $spare_flop} { set tie_net "" }
    lappend placed $spare
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {$tie_net eq "" || $loads == $tie_fanout} {
        set tie [odb::dbInst_create $::block $tie_master spare_${index}_tie$tie_count]
        set tie_net [odb::dbNet_create $::block spare_${index}_low$tie_count]
        [$tie findITerm L_LO] connect $tie_net
        lappend ties $tie
        if {$name ne $spare_flop} { lappend held $tie }
        incr tie_count
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
    if {$name ne $spare_flop} { lappend held $spare }
  }

  # Two rows on the site grid, filled left to right
  set row_y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  set left [expr {$core_x0 + round(($x - $group_width / 2 - $core_x0) / $site_width) * $site_width}]
  set ends [list $left $left]
  set line 0
  foreach inst [concat $placed $ties] {
    set width [expr {[[$inst getMaster] getWidth] / double($::units)}]
    if {$line == 0 && [lindex $ends 0] + $width > $left + $group_width} { set line 1 }
    set cell_x [lindex $ends $line]
    set cell_y [expr {$row_y + $line * $row_height}]
    $inst setLocation [expr {round($cell_x * $::units)}] [expr {round($cell_y * $::units)}]
    $inst setOrient [expr {round(($cell_y - $core_y0) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    lset ends $line [expr {$cell_x + $width}]
  }
  set ties {}
  puts $report [format "%d %.2f %.2f %s" $index $x $y [join $names ,]]
  incr index
}
close $report

# Supplies go on before dont_touch, since global_connect skips a dont_touch instance
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Area and reach
set share [expr {$spare_area / ($cell_area + $spare_area)}]
puts [format "spares: %d groups (%d moved off a macro or halo, %d dropped as covered), %.0f um2 of spare cells, %.2f%% of %.0f um2 standard-cell area, tie cells not counted" \
  [llength $groups] $moved $dropped $spare_area [expr {100 * $share}] [expr {$cell_area + $spare_area}]]
set worst 0.0
foreach flop $flops {
  lassign $flop x y
  set nearest inf
  foreach group $groups {
    set nearest [expr {min($nearest, abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: farthest flop %.1f um from a group centre" $worst]
if {$share < $spare_share} {
  error [format "spare cells are %.2f%% of the cell area, under %.0f%%" [expr {100 * $share}] [expr {100 * $spare_share}]]
}
