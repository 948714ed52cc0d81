# Timing, electrical and antenna repair on the finished database
# Run without ECO_STEP, the script starts one OpenROAD session for each step below. Timing is
# loaded one corner at a time: with both corners in a session the forwarded and divided clocks took
# the slow corner's latency at the fast corner too, which showed hold misses that sign-off does not
# have and hid the real ones on ul_data_o.
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
set script [info script]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set report $out/eco_timing.txt
set report_modes {func shift capture mbist}

proc session {step corner sdc from to} {
  set start [clock seconds]
  exec env ECO_STEP=$step ECO_CORNER=$corner FLOW_SDC=$sdc ECO_FROM=$from ECO_TO=$to \
    openroad -exit -no_init $::script >@ stdout 2>@ stderr
  puts "eco $step $corner [file tail $sdc]: [expr {[clock seconds] - $start}] s"
}

if {$step eq "all"} {
  set start [clock seconds]
  session extract slow constraints/func.sdc finish eco_input
  session repair slow constraints/func.sdc finish eco_setup
  set from eco_setup
  foreach corner {slow fast} {
    foreach mode {func shift capture} {
      session hold $corner constraints/$mode.sdc $from eco_hold_${mode}_$corner
      set from eco_hold_${mode}_$corner
    }
  }
  session design slow constraints/func.sdc $from eco_hold
  session route slow constraints/func.sdc eco_hold eco_route
  session supplies slow constraints/func.sdc eco_route eco_route
  foreach mode $report_modes {
    foreach corner {slow fast} {
      session report $corner constraints/$mode.sdc eco_route $report
    }
  }
  puts "eco: [expr {[clock seconds] - $start}] s"
  exit
}

set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Cells of the finished database
# Each later step compares the database with this list to find the cells that the ECO added,
# resized or moved.
set cell_list $out/eco_cells.txt
proc changed_insts {} {
  set handle [open $::cell_list]
  set before [dict create]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} { dict set before [lindex $line 0] [lrange $line 1 3] }
  }
  close $handle
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets on those cells
proc changed_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Extracted parasitics for one corner
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, and
# keeps the resistance, so the flow does the same. Each adjust_rc scales the extraction itself, not
# the result of the one before.
proc write_corner_spefs {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rules
  write_spef $::out/$prefix.spef
  adjust_rc -res_factor 1 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::out/${prefix}_slow.spef
  adjust_rc -res_factor 1 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::out/${prefix}_fast.spef
}

# Legal places for the new and resized cells
# Every other cell is LOCKED while the placer runs, so that it moves only what the ECO touched, and
# gets its own status back afterwards.
proc place_changed {} {
  set changed [changed_insts]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

switch $step {
  extract {
    # Cell list and input parasitics
    # Extraction drops the router's patches from the database that it runs on, so it runs in a
    # session of its own that writes no database.
    read_db $out/$from.odb
    set handle [open $cell_list w]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
      puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    close $handle
    write_corner_spefs $to
  }

  repair - hold - design {
    read_corners $from $corner
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}
    if {$from eq "finish"} {
      remove_fillers
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15

    # Extracted parasitics, with placement estimates where an earlier step changed a net
    # The resizer keeps the extraction and estimates only the nets that it changes, from placement.
    # Estimates from global routes stopped with RSZ-0074 on a net whose route reached only one of
    # its two pins. A single net can only be estimated once the estimator has run on the whole
    # design, so that runs first and the extraction replaces it.
    estimate_parasitics -placement
    read_spef $out/eco_input_$corner.spef
    set estimated 0
    dict for {name net} [changed_nets [changed_insts]] {
      set timing_net [get_nets -quiet [string map {\\/ /} $name]]
      if {$timing_net ne ""} {
        est::estimate_parasitic_net $timing_net
        incr estimated
      }
    }
    puts "estimated nets: $estimated"
    corner_slack "$mode $corner, before"
    global_route -start_incremental

    if {$step eq "repair"} {
      # The test-mode and scan-enable nets are repaired with their case analysis lifted, as in
      # routing
      unset_case_analysis [get_ports {test_mode_i scan_en_i}]
      # The new route changes every net's wiring. In the eighth run it added up to 59% to a net's
      # capacitance (1% of nets over 20 fF gained more than 37%), and 8 pins ended over their limit
      # with 30% left, so the repair leaves 50% of capacitance and 40% of slew.
      repair_design -slew_margin 40 -cap_margin 50
      set_case_analysis 0 [get_ports {test_mode_i scan_en_i}]
      corner_slack "$mode $corner, design repaired"

      # Buffer removal would merge extracted nets, so it is left out
      repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
      corner_slack "$mode $corner, setup repaired"
    } elseif {$step eq "design"} {
      # Loads of the hold buffers
      # Hold repair places its delay cells beside their drivers, and in the eighth run one of them
      # drove 353 fF of new route. Capacitance and slew are repaired again once hold is done. The
      # nets that the ECO made are judged on placement estimates, which read 140 fF for a delay
      # cell's net that routed at 330 fF around the macro rows in the ninth run, so this repair
      # leaves 60% of the capacitance limit.
      unset_case_analysis [get_ports {test_mode_i scan_en_i}]
      repair_design -slew_margin 40 -cap_margin 60
      set_case_analysis 0 [get_ports {test_mode_i scan_en_i}]
      corner_slack "$mode $corner, design repaired after hold"
    } else {
      # Hold at each corner in turn. The sixth run's input and output ports missed hold at the slow
      # corner too (dl_data_i[1] in shift mode by -0.40 ns, ul_data_o[5] in func mode by -1.71 ns),
      # where the clock tree's latency is longest. An output that the repair leaves short of its
      # margin (RSZ-0064) gets a delay cell ahead of its pad, a round at a time.
      # The new route took up to 0.13 ns of hold from the uplink outputs in the seventh run, so the
      # repair leaves 0.15 ns
      repair_timing -hold -hold_margin 0.15
      set delay_cells 0
      for {set round 0} {$round < 4} {incr round} {
        set short {}
        foreach path [find_timing_paths -path_delay min -slack_max 0.15 -group_path_count 200 -endpoint_path_count 1] {
          set endpoint [get_property $path endpoint]
          if {[$endpoint is_top_level_port]} { lappend short $endpoint }
        }
        if {$short eq {}} break
        foreach port $short {
          set pad ""
          foreach pin [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[string match PAD* [[[$pin getInst] getMaster] getType]]} { set pad [$pin getInst] }
          }
          if {$pad eq "" || [$pad findITerm c2p] eq "NULL"} continue
          set input [get_pins "[string map {\\/ /} [$pad getName]]/c2p"]
          insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $input] -load_pins $input \
            -buffer_name eco_port_hold_${corner}_${mode}_$delay_cells -net_name eco_port_hold_net_${corner}_${mode}_$delay_cells
          est::estimate_parasitic_net [get_nets -of_objects $input]
          incr delay_cells
        }
      }
      puts "$mode $corner: $delay_cells delay cells ahead of output pads"
      corner_slack "$mode $corner, hold repaired"
    }

    place_changed
    global_route -end_incremental
    write_db $out/$to.odb
  }

  route {
    read_db $out/$from.odb
    set block [ord::get_db_block]
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

    # Wires
    # The router is given every net again and keeps the guides. Routed on top of the old wires, with
    # only the nets of changed cells stripped, it left 146 nets that no cell touched with less
    # extracted capacitance than before, and clknet_5_24_0_clk_temporal_regs open where 130 um of
    # its Metal4 was gone. Slow setup then read -0.64 ns against -0.27 before the ECO.
    set nets [changed_nets [changed_insts]]
    set stripped 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
    puts "nets of changed cells: [dict size $nets], wires removed: $stripped"

    # Decap
    # Decap goes into the row gaps ahead of the detailed route, which then keeps its Metal1 clear of
    # the cells' own. Placed after routing, it broke Metal1 spacing. Every gap keeps its first four
    # sites free for the antenna diodes of the rounds below, and hard blockages get none.
    set decap_masters [list [[ord::get_db] findMaster sg13g2_decap_8] [[ord::get_db] findMaster sg13g2_decap_4]]
    set hard_blockages {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
    }
    set row_cells [dict create]
    foreach inst [$block getInsts] {
      if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set decap_count [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
    set decap_area 0.0
    set units [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set row_x [$row_box xMin]
      set row_y [$row_box yMin]
      set taken {}
      if {[dict exists $row_cells $row_y]} {
        foreach span [dict get $row_cells $row_y] {
          if {[lindex $span 1] > $row_x && [lindex $span 0] < [$row_box xMax]} { lappend taken $span }
        }
      }
      lappend taken [list [$row_box xMax] [$row_box xMax]]
      set free_from $row_x
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span cell_left cell_right
        set first [expr {($free_from - $row_x + $site_width - 1) / $site_width + 4}]
        set last [expr {($cell_left - $row_x) / $site_width}]
        set free_from [expr {max($free_from, $cell_right)}]
        set gap_left [expr {$row_x + $first * $site_width}]
        set gap_right [expr {$row_x + $last * $site_width}]
        set blocked 0
        foreach box $hard_blockages {
          if {$gap_left < [$box xMax] && $gap_right > [$box xMin] && $row_y < [$box yMax]
              && [$row_box yMax] > [$box yMin]} { set blocked 1 }
        }
        if {$blocked} continue
        foreach master $decap_masters {
          set sites [expr {[$master getWidth] / $site_width}]
          while {$last - $first >= $sites} {
            set name [$master getName]
            set inst [odb::dbInst_create $block $master decap_[dict get $decap_count $name]_[string range $name end end]]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$row_x + $first * $site_width}] $row_y
            $inst setPlacementStatus PLACED
            dict incr decap_count $name
            set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
            incr first $sites
          }
        }
      }
    }
    global_connect
    puts [format "decap: %d sg13g2_decap_8, %d sg13g2_decap_4, %.0f um2" [dict get $decap_count sg13g2_decap_8] \
      [dict get $decap_count sg13g2_decap_4] $decap_area]
    check_placement -verbose

    detailed_route -output_drc $out/eco_drc.rpt -save_guide_updates -verbose 1

    # Antennas on the new routes. Each round's route makes a few new ones (38, 10 and then 1
    # net in the ninth run, where two rounds left _35827_ at a ratio of 233), so up to four rounds.
    foreach margin {20 20 20 20} {
      if {[check_antennas] == 0} break
      repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $margin
      global_connect
      detailed_route -output_drc $out/eco_drc.rpt -save_guide_updates -verbose 1
    }
    set antenna_nets [check_antennas -report_file $out/eco_antennas.rpt]

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    write_db $out/$to.odb
    write_def $out/$to.def
    write_verilog $out/$to.v
    write_corner_spefs $to

    # Cells that the ECO added or resized
    set handle [open $cell_list]
    set before [dict create]
    foreach line [split [read $handle] "\n"] {
      if {$line ne ""} { dict set before [lindex $line 0] [lindex $line 1] }
    }
    close $handle
    set added [dict create]
    set resized 0
    set moved 0
    foreach inst [changed_insts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $before $name]} {
        dict incr added $master
      } elseif {[dict get $before $name] ne $master} {
        incr resized
      } else {
        incr moved
      }
    }
    set handle [open $report w]
    puts $handle "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lsort -stride 2 -index 1 -integer -decreasing $added] { }])"
    puts $handle "cells resized: $resized, moved only: $moved"
    puts $handle "nets of changed cells: [dict size $nets]"
    puts $handle "antenna nets: $antenna_nets"
    puts $handle [format "decap cells: %d sg13g2_decap_8, %d sg13g2_decap_4, %.0f um2" \
      [dict get $decap_count sg13g2_decap_8] [dict get $decap_count sg13g2_decap_4] $decap_area]
    set markers [open $out/eco_drc.rpt]
    puts $handle "router markers: [regexp -all {violation type} [read $markers]]"
    close $markers
    close $handle
  }

  supplies {
    # The clock spine's buffers are dont_touch from the tree stage on, and global_connect skips such
    # cells, so their supply pins were never tied (382 pins in the seventh run's grid check). They
    # are tied here with dont_touch lifted for the call.
    read_db $out/$from.odb
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    global_connect
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr open }
      }
    }
    if {$open > 0} { error "$open supply pins are still on no net" }
    write_db $out/$to.odb
    write_def $out/$to.def
  }

  report {
    # Timing of one mode at one corner, with the extraction scaled as sign-off scales it. The
    # finished database is timed on the ECO's input extraction.
    read_corners $from $corner
    read_spef $out/[expr {$from eq "finish" ? "eco_input" : $from}]_$corner.spef
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set handle [open $to a]
    puts $handle "\n$mode $corner: setup [sta::format_time $setup 3] ns\
      (tns [sta::format_time [sta::total_negative_slack_cmd max] 3]), hold [sta::format_time $hold 3] ns\
      (tns [sta::format_time [sta::total_negative_slack_cmd min] 3]), over max slew\
      [sta::max_slew_violation_count], over max capacitance [sta::max_capacitance_violation_count]"
    close $handle
    report_checks -path_delay max -group_path_count 3 -format end >> $to
    report_checks -path_delay min -group_path_count 3 -format end >> $to
    # The fanout check crashed OpenROAD in a session with one corner, so sign-off alone judges fanout
    report_check_types -max_slew -max_capacitance -violators >> $to
  }
}
