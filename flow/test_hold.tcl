# Hold repair in one mode at the fast corner on the built tree
# The func constraints hold test mode and scan enable low, so the chains' Q-to-SCD paths, the
# capture paths between func clock domains and the ports that the test muxes put on the scan clock
# are never repaired for hold there. This session reads one mode's constraints alone (FLOW_SDC) and
# mends those paths; setup in the test modes has a 40 ns period to spare. The func pass mends the
# ports that the forwarded clocks time, which the two-corner sessions leave out (corners.tcl).
# Only the fast corner is loaded, as sign-off times one corner at a time. With both corners in one
# session the forwarded clocks took the slow corner's latency at the fast corner too: the fourth
# full run's stage read -3.85 ns of hold that sign-off does not have, could not mend it, and left the
# real misses on ul_data_o[1] and [2] (-0.13 ns in shift, -0.14 ns in capture) unrepaired.
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_corners $::env(HOLD_FROM) fast
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}
set mode [file rootname [file tail $::env(FLOW_SDC)]]

estimate_parasitics -placement
corner_slack "$mode, before"
repair_timing -hold -hold_margin 0.05

# The repair stopped at -0.67 ns on the uplink outputs in func mode (RSZ-0064). An output port
# still short of the margin gets a delay cell ahead of its pad, a round at a time.
set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} { lappend short $endpoint }
  }
  if {$short eq {}} break
  foreach port $short {
    set pad ""
    foreach pin [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[string match PAD* [[[$pin getInst] getMaster] getType]]} { set pad [$pin getInst] }
    }
    if {$pad eq ""} { error "no pad drives [get_full_name $port]" }
    set input [get_pins "[string map {\\/ /} [$pad getName]]/c2p"]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $input] -load_pins $input \
      -buffer_name port_hold_$delay_cells -net_name port_hold_net_$delay_cells
    incr delay_cells
  }
}
puts "$mode: $delay_cells delay cells ahead of output pads"
corner_slack "$mode, hold repaired"

detailed_placement
check_placement -verbose
write_db $out/$::env(HOLD_TO).odb

estimate_parasitics -placement
set report $out/$::env(HOLD_TO)_timing.txt
file delete -force $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -sort_by_slack -fields {slew cap} -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
