# Global route, antenna repair and detailed route on Metal1 to Metal5
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_corners test_hold

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}

# SRAM diodes
# The kit's SRAM LEFs carry no antenna values, so the router's checker cannot see a long net that
# ends on an SRAM gate or starts at an SRAM output. A diode is placed beside every SRAM pin and
# beside every gate that an SRAM drives. The diode beside an output pin guards the Metal2 that runs
# along the macro's pin edge: without it, two read-data nets stayed at ratios of 289 and 210 on
# Metal2 after three repair rounds in the fourth full run.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "sram_diode_$::diode_count"]
  incr ::diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
# The read-data registers right after the SRAMs drive gates in the channel over long Metal2 runs
# from the macro's pin edge. In the sixth run one such run was joined to its driver only through
# Metal3, so 324 um of Metal2 hung on a gate alone (bank_rdata[488], ratio 318). Each of their
# loads gets a diode beside it as well.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getIoType] ne "OUTPUT"} continue
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![[$register getMaster] isSequential]} continue
      foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach gate [[$output getNet] getITerms] {
          if {[$gate isInputSignal] && ![[[$gate getInst] getMaster] isBlock]} {
            lassign [[$gate getInst] getLocation] x y
            add_diode [$output getNet] $x $y
          }
        }
      }
    }
  }
}
puts "SRAM diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# Global route
# Metal2 and Metal3 are derated most because the cells' pins crowd them; clock nets keep to Metal4
# and Metal5 so that the trunk does not compete with the gap's signals on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose

estimate_parasitics -global_routing
corner_slack "global route"

# Timing repair on the global routes
global_route -start_incremental
unset_case_analysis [get_ports {test_mode_i scan_en_i}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode_i scan_en_i}]
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 0.05

# Hold buffers are weak cells, and some drove 400 fF in the last run, so their loads are repaired
repair_design -slew_margin 20 -cap_margin 20

# A few repair buffers land over a macro, farther from a free site than the default search reaches
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Legalizing moved some repair buffers up to 355 um off the macros that their nets cross, which left
# those nets long; the fifth run's extracted layout had 23 pins over the slew limit from it. The
# moved nets are repaired once more on their new routes.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
corner_slack "global route repaired"

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
write_guides $out/route.guide

# Detailed route
# The router takes its layers from set_routing_layers above and reaches the cells' Metal1 pins
# from Metal2.
detailed_route -output_drc $out/route_drc.rpt -save_guide_updates -verbose 1

# Antennas on the detailed routes
# The first routing left 55 nets over the ratio, on wiring that the global routes did not show, and
# one more round still left six long Metal2 nets at ratios up to 287. Two rounds of diodes go in,
# and the router mends the nets that each touched.
foreach margin {20 20} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $margin
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $out/route_antennas.rpt
write_db $out/route.odb
