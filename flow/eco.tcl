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

# violations on the extracted routes
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
# The extraction is read back for each corner, since extract_parasitics alone does not annotate both.
proc extract {} {
  global backend platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $backend/eco.spef
  read_spef -corner slow $backend/eco.spef
  read_spef -corner fast $backend/eco.spef
}
define_process_corner -ext_model_index 0 rc
extract

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
    [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slew $capacitance]
  return [expr {($setup < 0) + ($hold < 0) + $slew + $capacitance}]
}
if {[violations] == 0} {
  puts "the routed database has no violations and is kept as it is"
  write_db $backend/eco.odb
  write_def $backend/eco.def
  exit
}

# repair in an incremental global route
# The scan enable is freed for the shift paths as in the earlier stages, and the tree's non-default rules come off,
# because repair on a clock net with one has stopped the global router (GRT-0183).
remove_fillers
foreach net [$block getNets] {
  $net setNonDefaultRule NULL
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set old_pins [$net getName] [net_pins $net]
}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 300 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_min_delay 0 -from [get_ports scan_en]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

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

# Nets whose pins changed or moved lose their wires, so the router takes them again.
set touched 0
set moved {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    dict set moved [$iterm getNet] 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $moved $net] || ![dict exists $old_pins [$net getName]] ||
      [dict get $old_pins [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets rerouted: $touched"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $backend/eco_drc.rpt -verbose 1
puts "detailed route violations: [detailed_route_num_drvs]"
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
extract
violations
write_db $backend/eco.odb
write_def $backend/eco.def
