# Slow-corner setup of the release database, from sign-off's session to the flow's report
set root [file normalize [file dirname [info script]]/..]
set step $::env(TIMING_STEP)
set step_folder [file normalize $::env(TIMING_OUT)]/$step
set signoff_out [file normalize $::env(TIMING_SIGNOFF_OUT)]
# Each step keeps the differences of the steps before it and adds one, and the last is the flow's
# own report step (flow/eco.tcl, step report)
set steps {signoff spef sram tables ranges session}
set level [lsearch -exact $steps $step]
if {$level < 0} { error "unknown step $step, expected one of $steps" }
file mkdir $step_folder

# Cell views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcell_signoff $platform/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_flow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The kit's release of the cell library gives each input pin a capacitance range, which the
# platform's older release leaves flat. A run-time copy without the ranges separates them from the
# changed tables.
proc without_ranges {library copy} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set stripped [regsub -all -line {^\s*(rise|fall)_capacitance_range\s*\([^)]*\)\s*;\s*\n} $text ""]
  set removed [expr {[string length $text] - [string length $stripped]}]
  if {$removed == 0} { error "no capacitance range found in $library" }
  set handle [open $copy w]
  puts -nonewline $handle $stripped
  close $handle
  return $copy
}

if {$level >= [lsearch $steps ranges]} {
  set stdcell $stdcell_flow
} elseif {$level >= [lsearch $steps tables]} {
  set stdcell [without_ranges $stdcell_flow $step_folder/stdcell_without_ranges.lib]
} else {
  set stdcell $stdcell_signoff
}
set views [list $stdcell $io]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  if {$level >= [lsearch $steps sram]} {
    lappend views $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  } else {
    lappend views $signoff_out/liberty$platform/${macro}_slow_1p08V_125C.lib
  }
}

# Parasitics
if {$level >= [lsearch $steps spef]} {
  set spef $root/build/flow/final_slow.spef
} else {
  set spef $signoff_out/parasitics/slow_1p08V_125C.spef
}
foreach file [concat $views [list $spef $root/build/flow/final.odb]] {
  if {![file readable $file]} { error "cannot read $file" }
}
set_thread_count $::env(TIMING_THREADS)
set start [clock milliseconds]

if {$step ne "session"} {
  # Sign-off's session: views, database and parasitics, then the SDC from the project's root with
  # every real clock propagated, and the parasitics read once more after the SDC
  suppress_message STA 1212
  foreach library $views { read_liberty $library }
  read_db $root/build/flow/final.odb
  read_spef $spef
  foreach {name value} {SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func} {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  cd $root
  source $root/constraints/func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
} else {
  # The flow's report step, with its own procedures
  set ::env(FLOW_OUT) $root/build/flow
  set ::env(FLOW_THREADS) $::env(TIMING_THREADS)
  set ::env(DESIGN_JSON) $root/design.json
  set ::env(FLOW_SDC) constraints/func.sdc
  cd $root
  source flow/corners.tcl
  if {[lsort $::libraries] ne [lsort $views]} { error "the flow reads other views: $::libraries" }
  set ::clock_tree_built 1
  read_corners final slow
  read_spef $spef
}
set loaded [clock milliseconds]

# Figures of the step
set_cmd_units -time ns -capacitance fF
set results [open $step_folder/results.tsv w]
proc result {name value} {
  puts $::results "$::step\t$name\t$value"
}
result load_s [format %.1f [expr {($loaded - $start) / 1000.0}]]
result worst_setup_ns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
result tns_setup_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
result worst_hold_ns [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
set violating [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
result setup_violations [llength $violating]
result analysis_type [sta::operating_condition_analysis_type]
result crpr [sta::crpr_enabled]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
result unannotated_drivers $unannotated

# Worst path overall
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
result worst_endpoint [get_full_name [get_property $worst endpoint]]
result worst_startpoint [get_full_name [get_property $worst startpoint]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 > $step_folder/worst.rpt

# The worst path of both the flow's report and sign-off's
set path_from {u_spatial_north/predict_high_q$_DFF_P_/CLK}
set path_to {u_spatial_north/result_s_q[20]$_DFFE_PP_/D}
proc path_slack {} {
  set path [lindex [find_timing_paths -path_delay max -from [get_pins $::path_from] -to [get_pins $::path_to]] 0]
  if {$path eq ""} { error "no path from $::path_from to $::path_to" }
  return [format %.4f [get_property $path slack]]
}
result path_ns [path_slack]
report_checks -path_delay max -from [get_pins $path_from] -to [get_pins $path_to] -format full_clock_expanded \
  -fields {slew cap} -digits 4 > $step_folder/path.rpt

# Constraints as the timer holds them, to compare between steps
write_sdc -no_timestamp -digits 6 $step_folder/effective.sdc

# What the settings that both sessions share are worth on the last step, each alone
if {$step eq "session"} {
  sta::set_crpr_enabled 0
  result without_crpr [list [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] [path_slack]]
  sta::set_crpr_enabled 1
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  result without_derate [list [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] [path_slack]]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_clock_uncertainty -setup 0.0 [all_clocks]
  result without_uncertainty [list [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] [path_slack]]
  set_clock_uncertainty -setup 0.3 [all_clocks]
  result restored [list [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] [path_slack]]
}
result session_s [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
close $results
