# Crowded wire junctions, rewritten so that extraction keeps them

namespace eval junctions {
  variable opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE}
  # Shape ends at a crowded point
  variable crowded 4
}

# Wire as records
# A junction record takes in the point that the decoder gives right after it.
proc junctions::decode {decoder wire} {
  variable opcodes
  set records {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    set op [lindex $opcodes $code]
    switch -- $op {
      PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        lappend records [list PATH $id $layer $type [path_rule $decoder]]
      }
      JUNCTION {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set target [$decoder getJunctionValue]
        set rule [path_rule $decoder]
        set start [lindex $opcodes [$decoder next]]
        if {$start eq "POINT"} {
          lassign [$decoder getPoint] x y
          set extension ""
        } elseif {$start eq "POINT_EXT"} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          error "junctions: junction of net [[$wire getNet] getName] starts with $start"
        }
        lappend records [list JUNCTION [$decoder getJunctionId] $layer $type $rule $target $x $y\
          $extension]
      }
      SHORT - VWIRE {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set target [$decoder getJunctionValue]
        lappend records [list $op $id $layer $type [path_rule $decoder] $target]
      }
      POINT {
        lappend records [list POINT $id {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend records [list POINT_EXT $id {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend records [list VIA $id [$decoder getVia] [$decoder getLayer]]
      }
      TECH_VIA {
        lappend records [list TECH_VIA $id [$decoder getTechVia] [$decoder getLayer]]
      }
      RECT {
        # The Tcl wrapper of getRect cannot return its offsets, so they are read from the wire
        set offsets {}
        for {set k 0} {$k < 4} {incr k} {
          lappend offsets [$wire getData [expr {$id + $k}]]
        }
        lappend records [list RECT $id {*}$offsets]
      }
      ITERM {
        lappend records [list ITERM $id [$decoder getITerm]]
      }
      BTERM {
        lappend records [list BTERM $id [$decoder getBTerm]]
      }
      default {
        error "junctions: opcode $op ($code) in net [[$wire getNet] getName] is not handled"
      }
    }
  }
  return $records
}

proc junctions::path_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} {
    return ""
  }
  $decoder next
  return [$decoder getRule]
}

proc junctions::add_end {ends_name rows_name columns_name layer x y} {
  upvar $ends_name ends $rows_name rows $columns_name columns
  dict incr ends "$layer $x $y"
  dict lappend rows "$layer $y" $x
  dict lappend columns "$layer $x" $y
}

# Shape ends at each point, and crowded contacts inside segments
# A segment through a contact counts twice at that point.
proc junctions::survey {records} {
  variable crowded
  set segments {}
  set ends {}
  set rows {}
  set columns {}
  set layer ""
  set previous {}
  set index 0
  foreach record $records {
    switch -- [lindex $record 0] {
      PATH - SHORT - VWIRE {
        set layer [lindex $record 2]
        set previous {}
      }
      JUNCTION {
        lassign $record - - layer - - - x y
        set previous [list $x $y]
      }
      POINT - POINT_EXT {
        lassign $record - - x y
        if {$previous ne {} && $previous ne [list $x $y]} {
          lappend segments [list $index $layer {*}$previous $x $y]
        }
        set previous [list $x $y]
      }
      VIA - TECH_VIA {
        add_end ends rows columns $layer {*}$previous
        set layer [lindex $record 3]
        add_end ends rows columns $layer {*}$previous
      }
    }
    incr index
  }
  foreach segment $segments {
    lassign $segment index layer x0 y0 x1 y1
    add_end ends rows columns $layer $x0 $y0
    add_end ends rows columns $layer $x1 $y1
  }

  set contacts {}
  foreach segment $segments {
    lassign $segment index layer x0 y0 x1 y1
    set inside {}
    if {$y0 == $y1 && [dict exists $rows "$layer $y0"]} {
      foreach x [dict get $rows "$layer $y0"] {
        if {($x0 < $x && $x < $x1) || ($x1 < $x && $x < $x0)} {
          lappend inside [list $x $y0]
        }
      }
      set order [expr {$x0 < $x1 ? "-increasing" : "-decreasing"}]
      set inside [lsort -unique -integer -index 0 $order $inside]
    } elseif {$x0 == $x1 && [dict exists $columns "$layer $x0"]} {
      foreach y [dict get $columns "$layer $x0"] {
        if {($y0 < $y && $y < $y1) || ($y1 < $y && $y < $y0)} {
          lappend inside [list $x0 $y]
        }
      }
      set order [expr {$y0 < $y1 ? "-increasing" : "-decreasing"}]
      set inside [lsort -unique -integer -index 1 $order $inside]
    }
    foreach point $inside {
      dict incr ends "$layer $point" 2
    }
    if {$inside ne {}} {
      dict set contacts $index [list $layer $inside]
    }
  }

  # The ordering splits a segment at a plain contact itself
  set splits {}
  dict for {index contact} $contacts {
    lassign $contact layer inside
    set kept {}
    foreach point $inside {
      if {[dict get $ends "$layer $point"] >= $crowded} {
        lappend kept $point
      }
    }
    if {$kept ne {}} {
      dict set splits $index $kept
    }
  }
  return [list $ends $splits]
}

# Paths of the new wire
# A path is cut where it would give a crowded point two sections, and goes on from there with the
# same layer, wire type, rule and extension.
proc junctions::cut_paths {records ends splits} {
  variable crowded
  set paths {}
  set path {}
  set index 0
  foreach record $records {
    set op [lindex $record 0]
    switch -- $op {
      PATH - SHORT - VWIRE - JUNCTION {
        if {$path ne {}} {
          lappend paths $path
        }
        set path [list $record]
        lassign $record - - layer type rule
        set current {}
        set extension ""
        set sections 0
        if {$op eq "JUNCTION"} {
          set current [lrange $record 6 7]
          set extension [lindex $record 8]
        }
      }
      POINT - POINT_EXT {
        set point [lrange $record 2 3]
        if {$current eq {} || $point eq $current} {
          lappend path $record
          set current $point
          set extension [lindex $record 4]
        } else {
          set targets {}
          if {[dict exists $splits $index]} {
            foreach inside [dict get $splits $index] {
              lappend targets [list POINT "" {*}$inside]
            }
          }
          lappend targets $record
          foreach target $targets {
            if {$sections > 0 && [dict get $ends "$layer $current"] >= $crowded} {
              lappend paths $path
              set path [start_path $layer $type $rule $current $extension]
            }
            lappend path $target
            set current [lrange $target 2 3]
            set extension [lindex $target 4]
            set sections 1
          }
        }
      }
      VIA - TECH_VIA {
        if {$sections > 0 && [dict get $ends "$layer $current"] >= $crowded} {
          lappend paths $path
          set path [start_path $layer $type $rule $current $extension]
        }
        lappend path $record
        set sections 1
        set layer [lindex $record 3]
        if {$rule ne ""} {
          set rule [[$rule getNonDefaultRule] getLayerRule $layer]
        }
        set extension ""
      }
      default {
        lappend path $record
      }
    }
    incr index
  }
  if {$path ne {}} {
    lappend paths $path
  }
  return $paths
}

proc junctions::start_path {layer type rule point extension} {
  if {$extension eq ""} {
    return [list [list PATH "" $layer $type $rule] [list POINT "" {*}$point]]
  }
  return [list [list PATH "" $layer $type $rule] [list POINT_EXT "" {*}$point $extension]]
}

# First and last wire point of a path ("layer x y")
proc junctions::path_ends {path} {
  set layer ""
  set first ""
  set last ""
  foreach record $path {
    switch -- [lindex $record 0] {
      PATH - SHORT - VWIRE {
        set layer [lindex $record 2]
      }
      JUNCTION {
        lassign $record - - layer - - - x y
        set first "$layer $x $y"
        set last $first
      }
      POINT - POINT_EXT {
        lassign $record - - x y
        set last "$layer $x $y"
        if {$first eq ""} {
          set first $last
        }
      }
      VIA - TECH_VIA {
        set layer [lindex $record 3]
        set last "$layer [lrange $last 1 2]"
      }
    }
  }
  return [list $first $last]
}

proc junctions::joins {end path ends} {
  variable crowded
  if {$end eq "" || [lindex [path_ends $path] 0] ne $end} {
    return 0
  }
  return [expr {[dict exists $ends $end] && [dict get $ends $end] >= $crowded}]
}

# Order of the paths
# The ordering also gives one point two sections when a path starts where the path before it
# ends, so a later path goes in between there. Paths that refer back to earlier points stay.
proc junctions::order_paths {paths ends} {
  set pending $paths
  set ordered {}
  set moved 0
  set joined 0
  while {$pending ne {}} {
    set last [lindex [path_ends [lindex $ordered end]] 1]
    set path [lindex $pending 0]
    set choice 0
    if {[joins $last $path $ends]} {
      set choice -1
      for {set k 1} {$k < [llength $pending]} {incr k} {
        set other [lindex $pending $k]
        if {[lindex $other 0 0] eq "PATH" && ![joins $last $other $ends]} {
          set choice $k
          break
        }
      }
    }
    if {$choice >= 0} {
      lappend ordered [lindex $pending $choice]
      set pending [lreplace $pending $choice $choice]
      if {$choice > 0} {
        incr moved
      }
      continue
    }

    set pending [lrange $pending 1 end]
    set place -1
    if {[lindex $path 0 0] eq "PATH"} {
      set after [lindex [path_ends $path] 1]
      for {set k 0} {$k < [llength $ordered]} {incr k} {
        set before [lindex [path_ends [lindex $ordered $k-1]] 1]
        if {![joins $before $path $ends] && ![joins $after [lindex $ordered $k] $ends]} {
          set place $k
          break
        }
      }
    }
    if {$place >= 0} {
      set ordered [linsert $ordered $place $path]
      incr moved
    } else {
      lappend ordered $path
      incr joined
    }
  }
  return [list $ordered $moved $joined]
}

# Records without junction ids
# A reference to a junction is replaced by the point and layer that it names.
proc junctions::content {records} {
  set places {}
  set layer ""
  set previous {}
  set content {}
  foreach record $records {
    set id [lindex $record 1]
    switch -- [lindex $record 0] {
      PATH {
        set layer [lindex $record 2]
        lappend content [list PATH {*}[lrange $record 2 end]]
      }
      SHORT - VWIRE {
        lassign $record op - layer type rule target
        lappend content [list $op $layer $type $rule [dict get $places $target]]
      }
      JUNCTION {
        lassign $record - - layer type rule target x y extension
        lappend content [list JUNCTION $layer $type $rule [dict get $places $target] $x $y\
          $extension]
        set previous [list $x $y]
        dict set places $id [list $x $y $layer]
      }
      POINT - POINT_EXT {
        lappend content [list [lindex $record 0] {*}[lrange $record 2 end]]
        set previous [lrange $record 2 3]
        if {$id ne ""} {
          dict set places $id [list {*}$previous $layer]
        }
      }
      VIA - TECH_VIA {
        set layer [lindex $record 3]
        lappend content [list [lindex $record 0] {*}[lrange $record 2 end]]
        dict set places $id [list {*}$previous $layer]
      }
      default {
        lappend content [list [lindex $record 0] {*}[lrange $record 2 end]]
      }
    }
  }
  return $content
}

proc junctions::encode {encoder wire records} {
  set ids {}
  $encoder begin $wire
  foreach record $records {
    set id [lindex $record 1]
    switch -- [lindex $record 0] {
      PATH {
        lassign $record - - layer type rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      JUNCTION {
        lassign $record - - - type rule target - - extension
        set start [dict get $ids $target]
        set arguments [list $start]
        if {$extension ne ""} {
          lappend arguments $extension
        }
        lappend arguments $type
        if {$rule ne ""} {
          lappend arguments $rule
        }
        if {$extension eq ""} {
          $encoder newPath {*}$arguments
        } else {
          $encoder newPathExt {*}$arguments
        }
        # The encoder gives no id for the point of a junction, which is the junction's own point
        dict set ids $id $start
      }
      SHORT - VWIRE {
        lassign $record op - layer type rule target
        set command [expr {$op eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq ""} {
          $encoder $command [dict get $ids $target] $layer $type
        } else {
          $encoder $command [dict get $ids $target] $layer $type $rule
        }
      }
      POINT {
        set new [$encoder addPoint {*}[lrange $record 2 3]]
      }
      POINT_EXT {
        # With three integers the Tcl wrapper calls the overload that takes an extension
        set new [$encoder addPoint {*}[lrange $record 2 4]]
      }
      VIA {
        set new [$encoder addVia [lindex $record 2]]
      }
      TECH_VIA {
        set new [$encoder addTechVia [lindex $record 2]]
      }
      RECT {
        $encoder addRect {*}[lrange $record 2 5]
      }
      ITERM {
        $encoder addITerm [lindex $record 2]
      }
      BTERM {
        $encoder addBTerm [lindex $record 2]
      }
    }
    if {[lindex $record 0] in {POINT POINT_EXT VIA TECH_VIA} && $id ne ""} {
      dict set ids $id $new
    }
  }
  $encoder end
}

# The decoder gives no point properties or mask colours, so a wire with any is not rewritten
proc junctions::check_hidden_data {wire} {
  set length [$wire length]
  for {set k 0} {$k < $length} {incr k} {
    set code [expr {[$wire getOpcode $k] & 0x1f}]
    if {$code in {12 16 17} && [$wire getData $k] != 0} {
      set kind [dict get {12 property 16 colour 17 "via colour"} $code]
      error "junctions: net [[$wire getNet] getName] has a $kind, which the rewrite would lose"
    }
  }
}

# extract_parasitics orders each wire from its shapes first (odb::orderWires). At a wire point that
# joins two sections and has three or more shorts to other ends, that ordering can drop every short
# to one end and extract the wire behind it as an island (spare_46_low0 in the revision 2.0 run).
# The wire is therefore cut into separate paths wherever four or more shape ends meet.
proc split_wire_junctions {} {
  set start [clock milliseconds]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set totals {nets 0 splits 0 cuts 0 moved 0 joined 0}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    # The extraction keeps a wire that is already ordered as it stands
    if {$wire eq "NULL" || [$net isWireOrdered]} continue
    set records [junctions::decode $decoder $wire]
    # Nets with a crowded point
    lassign [junctions::survey $records] ends splits
    set crowded 0
    dict for {point count} $ends {
      if {$count >= $junctions::crowded} {
        set crowded 1
        break
      }
    }
    if {!$crowded} continue

    # Cuts and order
    set paths [junctions::cut_paths $records $ends $splits]
    lassign [junctions::order_paths $paths $ends] ordered moved joined
    set starts [llength [lsearch -all -regexp -index 0 $records {^(PATH|JUNCTION|SHORT|VWIRE)$}]]
    set cuts [expr {[llength $paths] - $starts}]
    if {$splits eq {} && $cuts == 0 && $moved == 0} continue

    # Rewrite and read back
    junctions::check_hidden_data $wire
    set new_records [concat {*}$ordered]
    set expected [junctions::content $new_records]
    junctions::encode $encoder $wire $new_records
    if {[junctions::content [junctions::decode $decoder $wire]] ne $expected} {
      error "junctions: the new wire of net [$net getName] is not the one that was written"
    }
    $net setWireOrdered 0

    # Counts
    set points 0
    dict for {index inside} $splits {
      incr points [llength $inside]
    }
    dict incr totals nets
    dict incr totals splits $points
    dict incr totals cuts $cuts
    dict incr totals moved $moved
    dict incr totals joined $joined
    if {$joined > 0} {
      puts "junctions: warning, net [$net getName] still has $joined paths joined at crowded points"
    }
  }
  puts "junctions: [dict get $totals nets] nets rewritten, [dict get $totals splits] segments split,\
    [dict get $totals cuts] paths cut, [dict get $totals moved] paths moved,\
    [expr {([clock milliseconds] - $start) / 1000.0}] s"
  return $totals
}
