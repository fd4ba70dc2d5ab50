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
read_db $backend/cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# layers
# Signals and clocks stay on M2 to M7, leaving M8 and M9 to the grid. M2 and M3 lose more capacity than the upper layers
# to leave room for pin access, which the placement estimate (M3 at 23% usage) can afford. The clock range holds the
# tree above the leaves on M6 and M7, as in the tree stage, which typed the leaf nets as signal nets.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# global route
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $backend/route_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
  puts "global route: no congestion report found"
  exit 1
}
puts "global route overflow: $overflow"
write_db $backend/global_route.odb
if {$overflow > 0} {
  puts "global route has $overflow overflow; detailed routing is not started"
  exit 1
}

# timing at global route
# The reports are in the functional mode, with the scan enable held low.
proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
estimate_parasitics -global_routing
report_slack "global route"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# repair on the global routes
# Repair runs wherever slack is under the margins that sign-off's extraction needs, which has read hold up to 11.5 ps
# worse than the flow (run eco-02). Slew is repaired with the scan enable free, setup in the functional mode, and hold
# in the shift mode and then the functional mode, as sign-off checks both. The builder's non-default rules come off the
# mgmt_clk tree first, since repair on a routed clock net with a rule has stopped the global router (GRT-0183).
set setup_margin 10
set hold_margin 15

# The scan enable is constant in both modes, so its own tree is only seen with the enable free.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 300 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_min_delay 0 -from [get_ports scan_en]
}
proc slew_violations {} {
  free_scan_enable
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
proc hold_slack {} {
  set slack [sta::worst_slack_cmd min]
  set_case_analysis 1 [get_ports scan_en]
  set slack [expr {min($slack, [sta::worst_slack_cmd min])}]
  set_case_analysis 0 [get_ports scan_en]
  return [expr {1e12 * $slack}]
}
if {1e12 * [sta::worst_slack_cmd max] < $setup_margin || [hold_slack] < $hold_margin ||
    [slew_violations] > 0 || [sta::max_capacitance_violation_count] > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  # Congestion is allowed from the start of the incremental mode, since each global_route call sets it: in run signoff-07
  # the router stopped with GRT-0232 after detailed placement and before the closing call (its report went to the first
  # call's file), having taken the trunk rule off 29 feed nets at the top channel.
  global_route -start_incremental -allow_congestion
  free_scan_enable
  repair_design -slew_margin 15 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100

  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 15
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 15
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $backend/route_congestion_repair.rpt
  set route_log [utl::teeStringEnd]
  if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    puts "global route overflow after repair: $overflow"
  } else {
    puts "global route overflow after repair: no congestion report"
  }
  estimate_parasitics -global_routing
  report_slack "after repair"
  write_db $backend/global_route.odb
}

# A trial stops here, on the global route with its repair, which is where a change is judged.
if {[info exists ::env(ROUTE_UNTIL)] && $::env(ROUTE_UNTIL) eq "global"} {
  exit
}

# detailed route
detailed_route -output_drc $backend/route_drc_first.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"

write_db $backend/route.odb
