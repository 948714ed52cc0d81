# Slow and fast corners for the stages after placement
source [file dirname [info script]]/kit.tcl

# The fast views of each kit library, beside the slow ones that kit.tcl lists
proc fast_view {library} {
  return [string map {
    sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C
    sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_fast_1p32V_3p6V_m40C
    _bist_slow_1p08V_125C _bist_fast_1p32V_m55C
  } $library]
}

# A stage's database with both corners (or those named), the flow RC and the mode's constraints.
# Once the tree is built the clocks are propagated.
proc read_corners {stage {corners {slow fast}}} {
  set ::corners $corners
  read_db $::out/$stage.odb
  define_corners {*}$corners
  foreach library $::libraries {
    if {"slow" in $corners} { read_liberty -corner slow $library }
    if {"fast" in $corners} { read_liberty -corner fast [fast_view $library] }
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # With both corners loaded, a forwarded clock takes the slow corner's latency at the fast corner
  # too, and hold at the ports that it times read -7.3 ns where the fast corner alone has -0.6 ns.
  # Those ports are left out of hold repair here and repaired in the fast corner's own session
  # (test_hold.tcl). Sign-off's constraints keep them.
  set forwarded [get_clocks -quiet {clk_ul_o clk_fe_o*}]
  if {[llength $corners] > 1 && [llength $forwarded] > 0} {
    set_false_path -hold -to $forwarded
    set_false_path -hold -from $forwarded
  }
}

# Worst slack and total negative slack at each corner, on one line
proc corner_slack {label} {
  set line "$label:"
  foreach corner $::corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    append line " $corner setup [sta::format_time $setup 3] hold [sta::format_time $hold 3]"
  }
  append line " setup tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  append line " hold tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
  puts $line
}
