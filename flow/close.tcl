# Timing closure on the routed database
# The ECO's last detailed route changes wires that its own repair had timed on the earlier routes,
# so this stage times every mode at both corners on an extraction of the routed database, repairs
# what misses, routes the changed nets again and times once more. It ends only on a round whose
# extraction is whole and whose timing meets, and fails after the last round otherwise. Each
# corner is loaded in a session of its own, as in the ECO.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/junctions.tcl
set ::clock_tree_built 1
set script [info script]
set step [expr {[info exists ::env(CLOSE_STEP)] ? $::env(CLOSE_STEP) : "all"}]
set modes {func shift capture mbist}
set rounds 3
set hold_margin 0.08
set setup_margin 0.05

proc session {step corner mode from to {round 0}} {
  set start [clock seconds]
  exec env CLOSE_STEP=$step CLOSE_CORNER=$corner FLOW_SDC=constraints/$mode.sdc CLOSE_FROM=$from \
    CLOSE_TO=$to CLOSE_ROUND=$round openroad -exit -no_init $::script >@ stdout 2>@ stderr
  puts "close $step $corner $mode $from: [expr {[clock seconds] - $start}] s"
}

# Timing of every mode and corner, all sessions side by side (under 1 GB and 40 s each). Each
# writes its worst slacks on the first line of its report.
proc time_all {from round} {
  set start [clock seconds]
  set jobs {}
  foreach mode $::modes {
    foreach corner {slow fast} {
      lappend jobs "env CLOSE_STEP=time CLOSE_CORNER=$corner FLOW_SDC=constraints/$mode.sdc CLOSE_FROM=$from\
        CLOSE_TO=close_${round}_${mode}_$corner CLOSE_ROUND=$round openroad -exit -no_init $::script\
        > $::out/close_${round}_${mode}_$corner.log 2>&1"
    }
  }
  exec bash -c "[join $jobs { & }] & wait"
  set misses {}
  foreach mode $::modes {
    foreach corner {slow fast} {
      set report $::out/close_${round}_${mode}_$corner.txt
      if {![file exists $report]} { error "no timing report for $mode $corner: see [file rootname $report].log" }
      set handle [open $report]
      set line [gets $handle]
      close $handle
      if {![regexp {^slack (\S+) (\S+) setup (\S+) hold (\S+)$} $line -> - - setup hold]} {
        error "unread timing report $report: $line"
      }
      puts "round $round $mode $corner: setup $setup hold $hold"
      if {$setup < 0} { lappend misses [list $mode $corner setup] }
      if {$hold < 0} { lappend misses [list $mode $corner hold] }
    }
  }
  puts "close timing round $round: [expr {[clock seconds] - $start}] s"
  return $misses
}

if {$step eq "all"} {
  set start [clock seconds]
  session junctions slow func eco_route close_start
  set from close_start
  set summary [open $out/close_summary.txt w]
  for {set round 0} {$round < $rounds} {incr round} {
    session extract slow func $from close_$round $round
    # Nets whose pins the extraction leaves in more than one piece (status 1); any other failure
    # of the check stops the stage
    set partial_list $out/close_${round}_partial.txt
    if {[catch {exec python3 [file dirname $script]/spef_check.py $out/close_$round.spef > $partial_list} result]} {
      if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} { error $result }
    }
    set handle [open $partial_list]
    set partial [lrange [split [string trim [read $handle]] "\n"] 0 end-1]
    close $handle
    set misses [time_all $from $round]
    puts $summary "round $round on $from: [llength $misses] misses ([join $misses {, }]),\
      [llength $partial] partly extracted nets ([join $partial {, }])"
    flush $summary
    if {$misses eq {} && $partial eq {}} break
    if {$round == $rounds - 1} {
      close $summary
      error "timing or extraction still misses after $rounds rounds: see $out/close_summary.txt"
    }

    # Repair in each mode and corner that misses, then route the changed nets
    set stage $from
    foreach miss [lsort -unique [lmap one $misses { lrange $one 0 1 }]] {
      lassign $miss mode corner
      set kinds {}
      foreach one $misses {
        if {[lrange $one 0 1] eq $miss} { lappend kinds [lindex $one 2] }
      }
      set ::env(CLOSE_KINDS) $kinds
      session repair $corner $mode $stage close_${round}_${mode}_$corner $round
      set stage close_${round}_${mode}_$corner
    }
    session route slow func $stage close_${round}_route $round
    set from close_${round}_route
  }
  close $summary

  # The closed database under the names that every later step reads
  session write slow func $from final $round
  foreach suffix {"" _slow _fast} {
    file copy -force $out/close_$round$suffix.spef $out/final$suffix.spef
  }
  set report [open $out/close_timing.txt w]
  puts -nonewline $report [exec cat $out/close_summary.txt]
  foreach mode $modes {
    foreach corner {slow fast} {
      puts $report "\n[exec cat $out/close_${round}_${mode}_$corner.txt]"
    }
  }
  close $report
  puts "close: [expr {[clock seconds] - $start}] s"
  exit
}

set corner $::env(CLOSE_CORNER)
set from $::env(CLOSE_FROM)
set to $::env(CLOSE_TO)
set round $::env(CLOSE_ROUND)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set cell_list $out/close_${round}_cells.txt

# Cells that this round added, resized or moved, against the list that its extraction wrote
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

switch $step {
  extract {
    # Cell list and parasitics. Extraction drops the router's patches from the database that it
    # runs on, so this session writes no database.
    read_db $out/$from.odb
    set handle [open $cell_list w]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
      puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    close $handle

    # Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out/$to.spef
    adjust_rc -res_factor 1 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $out/${to}_slow.spef
    adjust_rc -res_factor 1 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $out/${to}_fast.spef
  }

  time {
    read_corners $from $corner
    read_spef $out/close_${round}_$corner.spef
    set handle [open $out/$to.txt w]
    puts $handle "slack $mode $corner setup [sta::format_time [sta::worst_slack_cmd max] 3]\
      hold [sta::format_time [sta::worst_slack_cmd min] 3]"
    puts $handle "$mode $corner on $from: setup tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns,\
      hold tns [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
    close $handle
    report_checks -path_delay max -group_path_count 3 -format end >> $out/$to.txt
    report_checks -path_delay min -group_path_count 3 -format end >> $out/$to.txt
    report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $out/$to.txt
  }

  repair {
    read_corners $from $corner
    set block [ord::get_db_block]
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}

    # Fill and decap out
    # remove_fillers takes the decap as well, since the kit gives both the class CORE SPACER. The
    # decap goes back after placement where no new cell stands, so the routes that were made
    # around it stay clean.
    set decaps {}
    foreach inst [$block getInsts] {
      if {[string match decap_* [$inst getName]]} {
        lappend decaps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    remove_fillers

    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15

    # Extracted parasitics, with placement estimates for the nets that this round changed
    estimate_parasitics -placement
    read_spef $out/close_${round}_$corner.spef
    foreach name [dict keys [changed_nets [changed_insts]]] {
      set timing_net [get_nets -quiet [string map {\\/ /} $name]]
      if {$timing_net ne ""} { est::estimate_parasitic_net $timing_net }
    }
    corner_slack "$mode $corner, round $round, before"
    global_route -start_incremental

    if {"setup" in $::env(CLOSE_KINDS)} {
      # A pin swap changes no cell's name, master or place, so its nets would keep their old wires
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
      corner_slack "$mode $corner, round $round, setup repaired"
    }
    if {"hold" in $::env(CLOSE_KINDS)} {
      repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

      # Outputs that the repair leaves short (RSZ-0064) get a delay cell ahead of their pad
      set delay_cells 0
      for {set pass 0} {$pass < 4} {incr pass} {
        set short {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
          set endpoint [get_property $path endpoint]
          if {[$endpoint is_top_level_port]} { lappend short $endpoint }
        }
        if {$short eq {}} break
        foreach port $short {
          set pad ""
          foreach pin [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[string match PAD* [[[$pin getInst] getMaster] getType]]} { set pad [$pin getInst] }
          }
          if {$pad eq "" || [$pad findITerm c2p] eq "NULL"} continue
          set input [get_pins "[string map {\\/ /} [$pad getName]]/c2p"]
          set name close_port_hold_${round}_${corner}_${mode}_$delay_cells
          insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $input] -load_pins $input \
            -buffer_name $name -net_name ${name}_net
          est::estimate_parasitic_net [get_nets -of_objects $input]
          incr delay_cells
        }
      }
      puts "$mode $corner: $delay_cells delay cells ahead of output pads"
      corner_slack "$mode $corner, round $round, hold repaired"
    }

    # New and resized cells placed with every other cell locked
    set changed [changed_insts]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # Decap back where it fits
    set taken [dict create]
    foreach inst [changed_insts] {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set dropped 0
    foreach decap $decaps {
      lassign $decap name master_name x y orient
      set master [[ord::get_db] findMaster $master_name]
      set overlap 0
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {[lindex $span 0] < $x + [$master getWidth] && [lindex $span 1] > $x} { set overlap 1 }
        }
      }
      if {$overlap} {
        incr dropped
        continue
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    global_connect
    puts "decap: [expr {[llength $decaps] - $dropped}] cells back, $dropped under new cells"
    check_placement -verbose

    global_route -end_incremental
    write_db $out/$to.odb
  }

  route {
    read_db $out/$from.odb
    set block [ord::get_db_block]
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

    # Wires of the changed cells' nets out, and those nets routed again over the kept guides.
    # The clock trunks go too: routed on top of their own wires in a new session, 26 of the 84
    # nets with the clock_trunk rule came out open in the first run of this stage (clk_dl lost
    # 35 um of Metal5), while no other net did.
    set nets [changed_nets [changed_insts]]
    set changed [dict size $nets]
    if {$changed > 0} {
      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { dict set nets [$net getName] $net }
      }
      dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      puts "nets of changed cells: $changed, with the clock trunks: [dict size $nets]"
      detailed_route -output_drc $out/close_drc.rpt -save_guide_updates -verbose 1
      foreach margin {20 20 20 20} {
        if {[check_antennas] == 0} break
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $margin
        global_connect
        detailed_route -output_drc $out/close_drc.rpt -save_guide_updates -verbose 1
      }
    }
    puts "antenna nets: [check_antennas -report_file $out/close_antennas.rpt]"

    # Junctions that the extraction would lose
    split_wire_junctions

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

    # The clock spine's buffers are dont_touch, which global_connect skips
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    global_connect
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    check_placement -verbose
    write_db $out/$to.odb
  }

  junctions {
    read_db $out/$from.odb
    split_wire_junctions
    write_db $out/$to.odb
  }

  write {
    read_db $out/$from.odb
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr open }
      }
    }
    if {$open > 0} { error "$open supply pins are on no net" }
    write_db $out/$to.odb
    write_def $out/$to.def
    write_verilog $out/$to.v
  }
}
