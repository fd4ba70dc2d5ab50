set build $::env(BUILD)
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
read_db $build/pdn.odb

# constraints
read_sdc constraints/func.sdc
# The flow leaves the scan enable free, so that repair also buffers its net and sees the shift paths. The sign-off modes hold it by case analysis.
# It switches only between shift and capture, so its paths get the 10 ns shift period in either clock.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 300 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_min_delay 0 -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# global placement
set block [ord::get_db_block]
global_placement -density 0.60 -pad_left 1 -pad_right 1

# scan flops
# The stock scan_replace crashes on this kit, so each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# Until the chains are stitched, SI joins the flop's own D net, which adds no new path to time. A synchronizer's first stage takes its own QN instead, so that no crossing reaches its SI.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  if {[string match *stage1_q* $name]} {
    [$scan findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops swapped: $swapped"

# The check in CI stops here, since the timing-driven pass repairs the design several times over.
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
  write_db $build/global.odb
  exit
}

# timing-driven placement
# The incremental mode skips a design whose cells are all placed, so this pass restarts from the first pass's places instead.
global_placement -skip_initial_place -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# port buffers
# Every switching port gets a buffer at its pin, so that the long wires to the port registers at the spine are driven
# and loaded by cells that repair can size. The clock ports are left to the tree.
buffer_ports -inputs -outputs

# repair at both corners
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
# kit hold buffers for hold repair, as in the tree stage
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -setup_margin 15
detailed_placement
check_placement -verbose
write_db $build/placed.odb

# reports
# Reports are in the functional mode, with the scan enable held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report [open $build/place_report.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report
utl::redirectFileAppendBegin $build/place_report.txt
report_design_area
report_cell_usage
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place_worst_paths.txt

# outlines for the picture
set boxes [open $build/placed_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $boxes "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes

# congestion
# The clock nets are still ideal, so the estimate leaves out nets of over 1000 pins.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_iterations 20 \
  -congestion_report_file $build/place_congestion.rpt
