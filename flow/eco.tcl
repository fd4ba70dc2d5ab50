set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# corners
define_corners slow fast
set sram_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
read_db $backend/final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# extraction
# The extraction is read back for each corner, since extract_parasitics alone does not annotate both.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
define_process_corner -ext_model_index 0 rc
proc extract {} {
  global backend platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $backend/eco.spef
  read_spef -corner slow $backend/eco.spef
  read_spef -corner fast $backend/eco.spef
}

proc report_violations {label} {
  global backend
  set report [open $backend/eco_report.txt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %-5s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $line
    puts $report $line
  }
  set_case_analysis 1 [get_ports scan_en]
  foreach corner {slow fast} {
    set line [format "%-6s %-5s shift mode hold WNS %7.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
    puts $line
    puts $report $line
  }
  set_case_analysis 0 [get_ports scan_en]
  set line [format "%-6s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $report $line
  close $report
}

# Slack under the margins counts as a violation, because sign-off's extraction has read hold up to 11.5 ps worse
# than this one (run eco-02).
set setup_margin 10
set hold_margin 15
proc violations {} {
  global setup_margin hold_margin
  set count [expr {(1e12 * [sta::worst_slack_cmd max] < $setup_margin) + (1e12 * [sta::worst_slack_cmd min] < $hold_margin) +
    [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 1 [get_ports scan_en]
  incr count [expr {1e12 * [sta::worst_slack_cmd min] < $hold_margin}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

file delete $backend/eco_report.txt
extract
report_violations before
if {[violations] == 0} {
  puts "the routed database has no violations and is kept as it is"
  file copy -force $backend/final.odb $backend/eco.odb
  file copy -force $backend/final.def $backend/eco.def
  exit
}
utl::redirectFileAppendBegin $backend/eco_report.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
utl::redirectFileEnd

# cells before repair
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# Slew and setup are repaired in functional mode, so that the scan enable's tree, constant in both modes, gains no
# buffers. Hold is repaired in the shift mode and then in functional mode, as sign-off checks both.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# legalize new and resized cells
# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cells added or resized: [llength $changed]"

# reroute
# Every signal net loses its wires and keeps its global route. A detailed route on top of the existing wires starts
# with about 900,000 markers in its first pass on this block (run eco-02) and does not converge, while a full detailed
# route on the incremental guides converges as the routing stage does.
global_route -end_incremental -allow_congestion -congestion_report_file $backend/eco_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "nets rerouted: $rerouted"
write_db $backend/eco_global_route.odb

# detailed route
# The iteration limit stops a route that does not converge, and the stage then fails with the database kept.
detailed_route -output_drc $backend/eco_drc.rpt -droute_end_iter 30 -verbose 1
set markers [detailed_route_num_drvs]
puts "detailed route violations: $markers"
if {$markers > 0} {
  write_db $backend/eco_failed.odb
  exit 1
}

# antennas
set antenna_violations [check_antennas -report_file $backend/eco_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  exit 1
}

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $backend/eco.odb
write_def $backend/eco.def

# timing after repair
# The database is written first, because the extraction removes the router's minimum-area patches from the wires
# it reads (138,551 patches before extract_parasitics, none after, on the routed database of run signoff-03).
extract
report_violations after
utl::redirectFileAppendBegin $backend/eco_report.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
utl::redirectFileEnd
