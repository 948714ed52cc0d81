# SDF of the final netlist at one corner, and the clock arrivals that an annotated simulation must see
source [file dirname [info script]]/handoff_sdf_corner.tcl

# SDF
# The file holds the minimum and maximum of each delay and leaves the typical field empty.
write_sdf -divider / -digits 4 -no_timestamp $handoff/${top}_$corner.sdf

# Clock arrivals
# Registers on each branch of the tree: the free-running core, the temporal levels, the crossbar
# and banks, a lane, a spatial engine, the front-end, uplink and downlink domains and two SRAMs.
# The last two flops are the pair of the hold-failure demonstration, on two leaves of one branch.
set registers {
  {u_block_ctrl/band_waiting[0]$_DFF_PN0_/CLK}
  {u_temporal/u_level2/high_q[16]$_SDFFCE_PP0P_/CLK}
  {u_bank3b/rdata_q[0]$_DFF_P_/CLK}
  {g_lane[2].u_lane/block_o[0]$_DFFE_PN0P_/CLK}
  {u_spatial_north/write_base_q[5]$_DFFE_PN0P_/CLK}
  {u_fe_rx/nibble[0]$_DFF_PN0_/CLK}
  {u_uplink_tx/data_q[0]$_DFF_PN0_/CLK}
  {u_downlink_rx/nibbles_q[9]$_DFFE_PP_/CLK}
  {u_bank3b/u_sram/A_CLK}
  {u_t3/u_sram/A_CLK}
  {u_downlink_rx/u_link_dl_reset_sync/stage2_q$_DFF_PN0_/CLK}
  {u_downlink_rx/error_toggle_q$_DFFE_PN0P_/CLK}
}

# Pin names of a path from its start
proc path_stages {path} {
  return [lreverse [lmap stage [$path pins] { get_full_name $stage }]]
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

set table [open $handoff/${top}_${corner}_clock_paths.txt w]
puts $table "# Clock paths from clk_i's rising edge at the $corner corner"
puts $table "# Database $out/final.odb, parasitics ${top}_$corner.spef, no derating"
puts $table "# arrival MODE PIN CLOCK GATE LEAF EARLY LATE"
puts $table "# stage MODE PIN INDEX STAGE_PIN TRANSITION EARLY LATE"
puts $table "# (ns from the edge at clk_i, early from the minimum delays and late from the maximum)"

# A mode's named registers and its latest one, each with the stages of its clock path
proc report_mode {mode clocks} {
  global registers table
  sta::worst_slack_cmd max

  set latest ""
  set latest_arrival 0.0
  foreach pin [all_registers -clock_pins] {
    set arrivals [rising_arrival $pin $clocks]
    if {[dict exists $arrivals max] && [lindex [dict get $arrivals max] 0] > $latest_arrival} {
      set latest [get_full_name $pin]
      set latest_arrival [lindex [dict get $arrivals max] 0]
    }
  }
  if {$latest eq ""} { error "$mode: no register reached by [join $clocks {, }]" }

  foreach name [concat $registers [list $latest]] {
    set arrivals [rising_arrival [find_pin $name] $clocks]
    if {![dict exists $arrivals max]} {
      puts $table "# $mode: $name is not reached by [join $clocks {, }]"
      continue
    }
    lassign [dict get $arrivals min] early early_path
    lassign [dict get $arrivals max] late late_path clock
    set stages [path_stages $late_path]
    if {$stages ne [path_stages $early_path]} { error "$mode: early and late clock paths to $name differ" }

    # A divided clock's path starts at its mux. Its source latency runs from clk_i through the
    # divider flop and the buffers before the mux's A0 input, and those stages are put in front.
    set first [lindex $stages 0]
    if {[string first / $first] >= 0} {
      set source {}
      set input [find_pin [string range $first 0 [string last / $first]-1]/A0]
      while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set source [concat [list [get_full_name $driver] [get_full_name $input]] $source]
        set cell [get_cells -of_objects $driver]
        set register_clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $register_clock]} break
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} { error "$mode: no divider found before [get_full_name $driver]" }
      }
      set divider [dict get [rising_arrival $register_clock clk_core] max]
      set stages [concat [path_stages [lindex $divider 1]] $source $stages]
    }

    set gate -
    foreach stage $stages {
      if {[regexp {^(u_clock_reset/[^/]*/u_cell|root_gate_free)/} $stage -> cell]} { set gate $cell }
    }
    set leaf [string range [lindex $stages end-1] 0 [string last / [lindex $stages end-1]]-1]
    puts $table "arrival $mode $name $clock $gate $leaf [ns $early] [ns $late]"

    set index 0
    foreach stage $stages {
      set at [rising_arrival [find_pin $stage] $clocks 1]
      if {![dict exists $at min] || ![dict exists $at max]} { error "$mode: no arrival at $stage" }
      puts $table "stage $mode $name $index $stage rise [ns [lindex [dict get $at min] 0]] [ns [lindex [dict get $at max] 0]]"
      incr index
    }
  }
}

# Test mode, as the scan shift simulation clocks the chains. Capture clocks them the same way.
set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports rst_ni]
report_mode shift clk_core

# Functional mode, as the memory BIST simulation runs. The divided clocks are created on their
# muxes as in the func constraints, so that their arrivals include the divider flops.
unset_case_analysis [get_ports rst_ni]
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_ports scan_en_i]
create_generated_clock -name clk_fe -source [get_ports clk_i] -divide_by 8 \
  [get_pins u_clock_reset/u_fe_mux/u_cell/X]
create_generated_clock -name clk_ul -source [get_ports clk_i] -divide_by 2 \
  [get_pins u_clock_reset/u_ul_mux/u_cell/X]
set_propagated_clock [get_clocks {clk_fe clk_ul}]
report_mode func {clk_core clk_fe clk_ul}

close $table
