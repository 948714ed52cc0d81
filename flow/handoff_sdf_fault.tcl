# A chain step between two leaves of one clock branch with no lockup latch, and the leaf delay that
# makes its second flop take the first one's new bit in shift, for the annotated simulation's fault run
source [file dirname [info script]]/handoff_sdf_corner.tcl

set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports rst_ni]
sta::worst_slack_cmd max

# Last clock buffer before a flop or a lockup latch
proc leaf_of {instance pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [find_pin $instance/$pin]] -filter "direction == output"]
  set name [get_full_name $driver]
  return [list [string range $name 0 [string last / $name]-1] [get_property [get_cells -of_objects $driver] ref_name]]
}

# Hold path from one flop's clock pin to a rise or a fall at the next one's scan input, read from
# the timer's report
proc scan_hold {from to edge} {
  sta::redirect_string_begin
  report_checks -from [find_pin $from/CLK] -${edge}_to [find_pin $to/SCD] -path_delay min -format full -digits 4
  set report [sta::redirect_string_end]
  set number {(-?[0-9]+\.[0-9]+)}
  if {![regexp "\\n\\s+$number\\s+$number \[\\^v\] [string map {[ \\[ ] \\] $ \\$ . \\.} $from]/CLK " $report -> - launch]
      || ![regexp "\\n\\s+$number\\s+$number \[\\^v\] [string map {[ \\[ ] \\] $ \\$ . \\.} $from]/Q " $report -> clock_to_q output]
      || ![regexp "\\n\\s+$number\\s+data arrival time" $report -> arrival]
      || ![regexp "\\n\\s+$number\\s+$number\\s+library hold time" $report -> hold]
      || ![regexp "\\n\\s+$number\\s+slack" $report -> slack]} {
    error "cannot read the hold report from $from to $to:\n$report"
  }

  # The simulation takes the minimum delays throughout, so the capture edge is the flop's early
  # clock arrival and not the timer's late one less reconvergence pessimism
  set capture [lindex [dict get [rising_arrival [find_pin $to/CLK] clk_core] min] 0]
  return [dict create launch $launch clock_to_q $clock_to_q output $output arrival $arrival \
    capture [format %.4f [expr {$capture * 1e9}]] hold $hold slack $slack wire [format %.4f [expr {$arrival - $output}]] \
    report $report]
}

# Chains in shift order, flops counted from the scan input
set handle [open $out/scan_chains.txt]
set members {}
set lengths {}
set previous {}
foreach line [split [read $handle] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[string match #* $line] || [llength $fields] != 5} continue
  lassign $fields chain index kind instance branch
  if {$index == 0} { set previous {} }
  if {$kind eq "flop"} {
    lassign [leaf_of $instance CLK] leaf leaf_cell
    dict incr lengths $chain
    set position [expr {[dict get $lengths $chain] - 1}]
    dict lappend members $leaf [list $chain $position $instance $branch $leaf_cell $previous]
    set previous [list flop $instance $branch $leaf]
  } else {
    lassign [leaf_of $instance GATE_N] leaf leaf_cell
    dict lappend members $leaf [list $chain - $instance $branch $leaf_cell $previous]
    set previous [list lockup $instance $branch $leaf]
  }
}
close $handle

# Each flop or lockup latch on a leaf is entered from the scan input, from a lockup latch, from a
# flop on the same leaf, or from a flop on another leaf. Only the last kind loses its hold margin
# when the leaf is delayed, so a leaf with one such entry gives exactly one wrong flop. A lockup
# latch entered from another leaf would also pass a new bit early, so its leaf is not taken.
set candidates {}
set crossings 0
dict for {leaf on_leaf} $members {
  set entries {}
  foreach member $on_leaf {
    lassign $member chain position instance branch leaf_cell previous
    lassign $previous kind from from_branch from_leaf
    if {$kind eq "flop" && $from_leaf ne $leaf} {
      incr crossings
      lappend entries [list $from $instance $from_branch $branch $chain $position]
    }
  }
  if {[llength $entries] == 1} {
    lassign [lindex $entries 0] from to from_branch to_branch - position
    if {$from_branch eq $to_branch && $position ne "-"} { lappend candidates [list $leaf [lindex $entries 0]] }
  }
}
puts "chain steps from a flop to another leaf: $crossings, leaves with exactly one on one branch: [llength $candidates]"
if {![llength $candidates]} { error "no leaf with exactly one chain entry from another leaf of its branch" }

# The candidate with the least hold margin needs the smallest delay. The delay must cover a rise
# and a fall of the bit, or only bits of one polarity would come out wrong.
set best {}
foreach candidate $candidates {
  lassign $candidate leaf entry
  lassign $entry from to
  set holds [dict create rise [scan_hold $from $to rise] fall [scan_hold $from $to fall]]
  set needed [tcl::mathfunc::max {*}[lmap edge {rise fall} {
    expr {[dict get $holds $edge arrival] - [dict get $holds $edge capture]}
  }]]
  if {![llength $best] || $needed < [lindex $best 2]} { set best [list $leaf $entry $needed $holds] }
}
lassign $best leaf entry needed holds
lassign $entry from to branch - chain position

# The raised leaf takes the new bit once the data reaches the scan input before the delayed clock
# edge. Another 0.5 ns keeps it clear of the scan input's setup and hold times, so that a simulator
# that models the checks gives the wrong bit too and not an unknown value.
sta::redirect_string_begin
report_checks -from [find_pin $from/CLK] -to [find_pin $to/SCD] -path_delay max -format full -digits 4
set setup_report [sta::redirect_string_end]
if {![regexp {\n\s+(-?[0-9]+\.[0-9]+)\s+[0-9.]+\s+library setup time} $setup_report -> setup]} {
  error "cannot read the setup report from $from to $to"
}
set raise [expr {ceil(($needed + 0.5) * 10.0) / 10.0}]
set leaf_cell [lindex [lindex [dict get $members $leaf] 0] 4]

file mkdir $handoff/fault
set handle [open $handoff/fault/${top}_fast_fault.txt w]
puts $handle "# Hold-failure demonstration at the fast corner, shift mode, from $out/final.odb and ${top}_fast.spef"
puts $handle "# Chain $chain passes from $from to $to with no lockup latch, on two leaves of $branch."
puts $handle "# Raising the leaf's delay by raise_ns makes $to take the new bit of $from on the same edge,"
puts $handle "# so chain $chain acts one flop shorter and every pattern bit leaves it one shift early."
puts $handle "leaf $leaf"
puts $handle "cell $leaf_cell"
puts $handle "iopath A X"
puts $handle "raise_ns [format %.1f $raise]"
puts $handle "chain $chain"
puts $handle "chain_flops [dict get $lengths $chain]"
puts $handle "position [expr {$position}]"
puts $handle "from $from"
puts $handle "to $to"
foreach edge {rise fall} {
  foreach key {launch clock_to_q wire arrival capture hold slack} {
    puts $handle "${key}_$edge [dict get $holds $edge $key]"
  }
}
puts $handle "setup $setup"
puts $handle "needed [format %.4f $needed]"

# Every flop and lockup latch on the raised leaf and what feeds it
foreach member [dict get $members $leaf] {
  lassign $member member_chain member_position instance - - previous
  lassign $previous kind source - source_leaf
  if {$kind eq ""} {
    set feed "scan input"
  } elseif {$kind eq "lockup"} {
    set feed "lockup latch $source"
  } elseif {$source_leaf eq $leaf} {
    set feed "same leaf $source"
  } else {
    set feed "other leaf $source"
  }
  puts $handle "member $member_chain $member_position $instance [string map {{ } _} $feed]"
}
foreach edge {rise fall} {
  puts $handle "# Hold path of a $edge at the fast corner:"
  foreach line [split [string trimright [dict get $holds $edge report]] \n] { puts $handle "# $line" }
}
close $handle
puts "fault: chain $chain position $position, $from -> $to, leaf $leaf ($leaf_cell), needs [format %.4f $needed] ns, raise [format %.1f $raise] ns"
