# SRAM placement, halos, routing ring and channel keep-outs
source [file dirname [info script]]/kit.tcl
read_stage floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }
proc dbu {value} { return [expr {round($value * $::units)}] }

# Floorplan table. Rows run from A on the south edge to D on the north edge; the pins of rows A and
# C face north, which is the R0 view mirrored about the x axis, since the kit puts them on the
# bottom edge.
set plan {
  u_map    {A west}   u_bank0a {A middle} u_bank1a {A east}
  u_t1     {B west}   u_bank0b {B middle} u_bank1b {B east}
  u_t2     {C west}   u_bank2a {C middle} u_bank3a {C east}
  u_t3     {D west}   u_bank2b {D middle} u_bank3b {D east}
}
set facing {A MX B R0 C MX D R0}

# SRAMs by master and wrapper name
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    dict set srams [lindex [split [plain_name $inst] /] 0] $inst
  }
}
if {[lsort [dict keys $srams]] ne [lsort [dict keys $plan]]} {
  error "SRAM wrappers [lsort [dict keys $srams]] differ from the floorplan table"
}

# Sizes from the kit's LEF. The core holds three 1024x64 columns and four rows of macros inside the
# routing ring, and what is left gives the two column gaps and the two logic channels.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set wide [[dict get $srams u_bank0a] getMaster]
set macro_width [microns [$wide getWidth]]
set macro_height [microns [$wide getHeight]]
set ring 40.0
set gap [expr {($core_width - 2 * $ring - 3 * $macro_width) / 2}]
# Rows B and C stand back to back at least one cell row apart, snapped up to the row grid. Abutted,
# their edge shapes on Metal2 stood 0.05 um apart along the whole shared edge (3,867 M2.b markers in
# the second and fourth full runs).
set row_height 3.78
set back_gap $row_height
set channel [expr {($core_height - 2 * $ring - 4 * $macro_height - $back_gap) / 2}]
puts "macros: column gap $gap um, channel $channel um, ring $ring um"

# Origins on the placement grid, so that the rows cut around the macros keep whole sites
set site_width 0.48
proc on_grid {value pitch origin {round floor}} {
  return [expr {$origin + [tcl::mathfunc::$round [expr {($value - $origin) / $pitch}]] * $pitch}]
}
set column_x [dict create]
dict set column_x west [on_grid [expr {$core_x + $ring}] $site_width $core_x ceil]
dict set column_x middle [on_grid [expr {$core_x + $ring + $macro_width + $gap}] $site_width $core_x]
dict set column_x east [on_grid [expr {$core_x + $ring + 2 * ($macro_width + $gap)}] $site_width $core_x]
set row_y [dict create]
dict set row_y A [on_grid [expr {$core_y + $ring}] $row_height $core_y ceil]
dict set row_y B [on_grid [expr {$core_y + $ring + $macro_height + $channel}] $row_height $core_y]
dict set row_y C [on_grid [expr {[dict get $row_y B] + $macro_height + $back_gap}] $row_height $core_y ceil]
dict set row_y D [expr {[dict get $row_y C] + $macro_height + $channel}]

dict for {name place} $plan {
  lassign $place row column
  set inst [dict get $srams $name]
  $inst setOrient [dict get $facing $row]
  $inst setLocation [dbu [dict get $column_x $column]] [dbu [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
}

# Halos: rows are cut 10 um around every macro, which keeps cells clear of the pin edge for access
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Routing ring. It stays free of cells beside the macro rows so that the pad signals reach the
# channel mouths; inside the channels cells may come up to the core edge.
set ring_top [expr {$core_y + $core_height}]
set ring_right [expr {$core_x + $core_width}]
set row_bands [list \
  [list $core_y [expr {[dict get $row_y A] + $macro_height}]] \
  [list [dict get $row_y B] [expr {[dict get $row_y C] + $macro_height}]] \
  [list [dict get $row_y D] $ring_top]]
foreach band $row_bands {
  lassign $band low high
  foreach strip [list [list $core_x [expr {$core_x + $ring}]] [list [expr {$ring_right - $ring}] $ring_right]] {
    lassign $strip left right
    odb::dbBlockage_create $block [dbu $left] [dbu $low] [dbu $right] [dbu $high]
  }
}
odb::dbBlockage_create $block [dbu $core_x] [dbu $core_y] [dbu $ring_right] [dbu [expr {$core_y + $ring}]]
odb::dbBlockage_create $block [dbu $core_x] [dbu [expr {$ring_top - $ring}]] [dbu $ring_right] [dbu $ring_top]

# Column gaps beside the macro rows carry the streams between the channels and the clock trunk.
# Soft blockages keep the placer from filling them, and repair buffers may still go there.
foreach band $row_bands {
  lassign $band low high
  foreach left [list [expr {[dict get $column_x west] + $macro_width}] [expr {[dict get $column_x middle] + $macro_width}]] {
    set right [expr {$left + $gap}]
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $low] [dbu $right] [dbu $high]]
    $blockage setSoft
  }
}

write_db $out/macros.odb
