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
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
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

# detailed route
detailed_route -output_drc $backend/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"

# markers against the grid
# The router can keep an access via within spacing of the landing of a grid stack to its last pass, and a route of
# that net alone puts the via back in the same place. In run clock-06 this was net7131 on a flop's scan enable strap,
# 14 nm above the M3 landing of a VSS stack. The grid shapes of the remaining markers get keep-outs widened by the
# layer's spacing, the signal nets of those markers are routed again, and the keep-outs are removed.
if {$violations > 0} {
  set marker_nets {}
  set keepouts {}
  set marker_file [open $backend/route_drc.rpt]
  foreach line [split [read $marker_file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set supplies {}
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name] || [set net [$block findNet $name]] eq "NULL"} continue
        if {[$net isSpecial]} {
          lappend supplies $net
        } elseif {[$net getWire] ne "NULL"} {
          dict set marker_nets $name $net
        }
      }
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 name]} {
      set layer [[[ord::get_db] getTech] findLayer $name]
      set dbu [[ord::get_db] getDbuPerMicron]
      set spacing [$layer getSpacing]
      set marker [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      foreach net $supplies {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia]} {
              set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
              if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
            } elseif {[$box getTechLayer] ne $layer} {
              continue
            }
            if {[$box xMin] > [lindex $marker 2] || [$box xMax] < [lindex $marker 0] ||
                [$box yMin] > [lindex $marker 3] || [$box yMax] < [lindex $marker 1]} continue
            lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $spacing}] \
              [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
          }
        }
      }
    }
  }
  close $marker_file
  foreach net [dict values $marker_nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "grid keep-outs: [llength $keepouts], nets of markers routed again: [dict keys $marker_nets]"
  file rename -force $backend/route_drc.rpt $backend/route_drc_first.rpt
  detailed_route -output_drc $backend/route_drc.rpt -verbose 1
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  set violations [detailed_route_num_drvs]
  puts "detailed route violations after the second route: $violations"
}

write_db $backend/route.odb

# trunk layers after routing
# Every trunk, branch, splitter and feed net is listed in trunk_layers.txt with its wire length on each layer, and the
# share of all their wire on M6 and M7 closes the file, so that the layer range can be seen to hold after detailed
# routing.
set trunk_report [open $backend/trunk_layers.txt w]
set trunk_nets 0
set unrouted 0
set total_length 0
set upper_length 0
foreach net [$block getNets] {
  if {![regexp {^clknet_(trunk|branch|split|feed)_} [$net getName]]} continue
  incr trunk_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $trunk_report "trunk net [$net getName] has no wires"
    incr unrouted
    continue
  }
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set previous {}
    }
  }
  dict for {layer length} $lengths {
    incr total_length $length
    if {$layer in {M6 M7}} {
      incr upper_length $length
    }
  }
  puts $trunk_report "trunk net [$net getName]: [join [lmap {layer length} $lengths {format %s:%.1f $layer [expr {$length / 1000.0}]}]] um"
}
puts $trunk_report "trunk nets: $trunk_nets, without wires: $unrouted"
puts $trunk_report [format "wire on M6 and M7: %.1f of %.1f um" [expr {$upper_length / 1000.0}] [expr {$total_length / 1000.0}]]
close $trunk_report

# antennas
# The kit's LEF has no antenna rules and no diode cell, so a violation stops the stage for an ECO instead of a repair here.
set antenna_violations [check_antennas -report_file $backend/route_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  exit 1
}

# fill
# Plain fillers only, because decap cells placed after routing can break M1 spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $backend/final.odb
write_def $backend/final.def
