# Power grid: core ring on the pads, TopMetal grid over the core, Metal5 over every SRAM
source [file dirname [info script]]/kit.tcl
read_stage macros

# Pad ring supplies
# connect_by_abutment puts the pads' supply rails on nets of their own, named after a corner cell.
# They are the chip's supplies, so their pins are freed here and joined to VDD, VSS, IOVDD and IOVSS
# below.
set block [ord::get_db_block]
set ring_nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] *_RING]
foreach name $ring_nets {
  set net [$block findNet $name]
  foreach pin [$net getITerms] { $pin disconnect }
  odb::dbNet_destroy $net
}

# Supply nets
foreach {net pattern kind} {
  VDD {^VDD$} -power
  VDD {^VDD!$} -power
  VDD {^VDDARRAY!$} -power
  VSS {^VSS$} -ground
  VSS {^VSS!$} -ground
  VDD {^vdd$} -power
  VSS {^vss$} -ground
  IOVDD {^iovdd$} -power
  IOVSS {^iovss$} -ground
} {
  add_global_connection -net $net -pin_pattern $pattern $kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and grid
# Every TopMetal2 line wider than 5 um keeps 5 um to its neighbour, because the kit's TM2.bR asks
# for that over parallel runs longer than 50 um. The ring's 10 um sides stand 5 um apart, the grid's
# stripes are exactly 5 um wide and start 10 um inside the core, well clear of the ring.
define_pdn_grid -name core -voltage_domains CORE
set ring_offset 5.0
set ring_width 10.0
set ring_spacing 5.0
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 100.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns along their whole height.
# Horizontal Metal5 stripes cross every column and meet the TopMetal1 stripes above.
define_pdn_grid -macro -name sram -cells $macros -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# A master's pin shape where the instance puts it
proc placed_box {inst box} {
  lassign [$inst getOrigin] x y
  set corners {}
  foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
      R90 { lappend corners [expr {$x - $v}] [expr {$y + $u}] }
      R180 { lappend corners [expr {$x - $u}] [expr {$y - $v}] }
      R270 { lappend corners [expr {$x + $v}] [expr {$y - $u}] }
      MX { lappend corners [expr {$x + $u}] [expr {$y - $v}] }
      MY { lappend corners [expr {$x - $u}] [expr {$y + $v}] }
      MXR90 { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
      MYR90 { lappend corners [expr {$x - $v}] [expr {$y - $u}] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# Pad straps
# The kit's supply pads keep their core rails 2 um short of the pad edge, so pdngen finds no pin to
# join to the ring. Each VDD and VSS pad gets a strap drawn here instead. VDD leaves its pad on
# TopMetal2 and VSS on TopMetal1, the only layers on which the pads leave those rails open. The VDD
# ring is the outer one, so a VSS strap crosses it on the layer that the ring side does not use.
# The straps sit in the widest slot that the stripes of both nets leave within the pad, 5 um clear
# of each. Next to a stripe of its own net a strap could stand under the TopMetal spacing, and across
# one its TopVia2 array would overlap the array that pdngen put on the ring there. A slot is split
# into straps of at most 25 um, 5 um apart, since TopMetal wider than 30 um needs slits (Slt.c).
# The supply ports lie where the straps meet the pads' rails, since the grid checker does not follow
# a supply through the pad from its bond pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal(TopMetal1) [$tech findLayer TopMetal1]
set metal(TopMetal2) [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set band(VSS) [list $ring_offset [expr {$ring_offset + $ring_width}]]
set band(VDD) [list [expr {$ring_offset + $ring_width + $ring_spacing}] [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]]

# A rectangle given along a side (a) and outward from the core edge (d), in um, as database units
proc side_box {side a0 a1 d0 d1} {
  global core units
  set a0 [expr {round($a0 * $units)}]
  set a1 [expr {round($a1 * $units)}]
  set d0 [expr {round($d0 * $units)}]
  set d1 [expr {round($d1 * $units)}]
  switch $side {
    south { return [list $a0 [expr {[$core yMin] - $d1}] $a1 [expr {[$core yMin] - $d0}]] }
    north { return [list $a0 [expr {[$core yMax] + $d0}] $a1 [expr {[$core yMax] + $d1}]] }
    west { return [list [expr {[$core xMin] - $d1}] $a0 [expr {[$core xMin] - $d0}] $a1] }
    east { return [list [expr {[$core xMax] + $d0}] $a0 [expr {[$core xMax] + $d1}] $a1] }
  }
}

# The same rectangle read back as {a0 a1 d0 d1} in um
proc side_span {side x0 y0 x1 y1} {
  global core units
  switch $side {
    south { set span [list $x0 $x1 [expr {[$core yMin] - $y1}] [expr {[$core yMin] - $y0}]] }
    north { set span [list $x0 $x1 [expr {$y0 - [$core yMax]}] [expr {$y1 - [$core yMax]}]] }
    west { set span [list $y0 $y1 [expr {[$core xMin] - $x1}] [expr {[$core xMin] - $x0}]] }
    east { set span [list $y0 $y1 [expr {$x0 - [$core xMax]}] [expr {$x1 - [$core xMax]}]] }
  }
  return [lmap value $span { expr {double($value) / $units} }]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set pad_layer [expr {$net eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set ring_layer [expr {$side in {south north} ? "TopMetal2" : "TopMetal1"}]
  set cross_layer [expr {$ring_layer eq "TopMetal2" ? "TopMetal1" : "TopMetal2"}]
  lassign [side_span $side {*}[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] pad_a0 pad_a1 pad_d0 pad_d1

  # The pad's rail on its open layer
  foreach mpin [[[$inst getMaster] findMTerm [string tolower $net]] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $metal($pad_layer) && [$shape yMin] != 0} {
        lassign [side_span $side {*}[placed_box $inst $shape]] rail_a0 rail_a1 rail_d0 rail_d1
      }
    }
  }

  # Pieces {layer d0 d1}, and the overlaps {d0 d1} that take vias
  lassign $band($net) target_d0 target_d1
  lassign $band(VDD) outer_d0 outer_d1
  if {$net eq "VDD" || $pad_layer eq $cross_layer} {
    set pieces [list [list $pad_layer $target_d0 $rail_d1]]
    set vias [expr {$pad_layer eq $ring_layer ? {} : [list [list $target_d0 $target_d1]]}]
  } else {
    set turn [expr {$outer_d1 + 2.0}]
    set pieces [list [list $pad_layer $turn $rail_d1] [list $cross_layer $target_d0 [expr {$pad_d0 - 1.0}]]]
    set vias [list [list $turn [expr {$pad_d0 - 1.0}]] [list $target_d0 $target_d1]]
  }

  # Widest slot clear of the stripes by 5 um. The rings of the strap's own net are where it lands.
  set blocked {}
  foreach piece $pieces {
    lassign $piece layer d0 d1
    foreach supply [list $other $net] {
      foreach wire [[$block findNet $supply] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $metal($layer)} continue
          if {$supply eq $net && [$shape getWireShapeType] eq "RING"} continue
          lassign [side_span $side [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] a0 a1 e0 e1
          if {$e1 > $d0 && $e0 < $d1} { lappend blocked [list [expr {$a0 - 5.0}] [expr {$a1 + 5.0}]] }
        }
      }
    }
  }
  set low [expr {max($rail_a0, $pad_a0 + 5.0)}]
  set high [expr {min($rail_a1, $pad_a1 - 5.0)}]
  set slot [list $low $low]
  set start $low
  foreach span [concat [lsort -real -index 0 $blocked] [list [list $high $high]]] {
    lassign $span a0 a1
    set end [expr {min($a0, $high)}]
    if {$end - $start > [lindex $slot 1] - [lindex $slot 0]} {
      set slot [list $start $end]
    }
    set start [expr {max($start, $a1)}]
  }
  lassign $slot slot_a0 slot_a1
  if {$slot_a1 - $slot_a0 < 10.0} {
    error "no room for a strap from [$inst getName] to the $net ring"
  }

  # Straps of at most 25 um in the slot, on the 0.01 um grid
  set gap 5.0
  set count [expr {int(ceil(($slot_a1 - $slot_a0 + $gap) / (25.0 + $gap)))}]
  set strap_width [expr {floor(($slot_a1 - $slot_a0 - ($count - 1) * $gap) / $count * 100.0) / 100.0}]
  set straps {}
  for {set i 0} {$i < $count} {incr i} {
    set a0 [expr {$slot_a0 + $i * ($strap_width + $gap)}]
    lappend straps [list $a0 [expr {$a0 + $strap_width}]]
  }

  # Straps, vias, and the supply port where each strap meets the pad's rail
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [$block findNet $net] $net]
    $port setSigType [[$block findNet $net] getSigType]
    $port setIoType INOUT
  }
  foreach strap $straps {
    lassign $strap a0 a1
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach piece $pieces {
      lassign $piece layer d0 d1
      odb::dbSBox_create $wire $metal($layer) {*}[side_box $side $a0 $a1 $d0 $d1] STRIPE
    }
    foreach overlap $vias {
      lassign [side_box $side [expr {$a0 + 1.0}] [expr {$a1 - 1.0}] {*}$overlap] x0 y0 x1 y1
      for {set x [expr {$x0 + 1250}]} {$x <= $x1 - 1250} {incr x 2500} {
        for {set y [expr {$y0 + 1250}]} {$y <= $y1 - 1250} {incr y 2500} {
          odb::dbSBox_create $wire $cut $x $y STRIPE
        }
      }
    }
    set terminal [odb::dbBPin_create $port]
    odb::dbBox_create $terminal $metal($pad_layer) {*}[side_box $side $a0 $a1 $rail_d0 $rail_d1]
    $terminal setPlacementStatus FIRM
  }
  puts "pdn: [$inst getName] $net $side, [llength $straps] straps of [format %.2f $strap_width] um from [format %.2f $slot_a0] um"
}

# I/O supply ports on the rails of the I/O supply pads, which the pads join among themselves by
# abutment
foreach {net master} {IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set supply [$block findNet $net]
  set port [odb::dbBTerm_create $supply $net]
  $port setSigType [$supply getSigType]
  $port setIoType INOUT
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach mpin [[[$inst getMaster] findMTerm [string tolower $net]] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $metal(TopMetal1) || [$shape yMin] == 0} continue
        set terminal [odb::dbBPin_create $port]
        odb::dbBox_create $terminal $metal(TopMetal1) {*}[placed_box $inst $shape]
        $terminal setPlacementStatus FIRM
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/pdn.odb
