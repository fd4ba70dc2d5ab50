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
read_db $backend/scan.odb
set block [ord::get_db_block]

# The scan enable stays free in the flow, as in placement, so that hold repair sees the stitched shift paths.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 300 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_min_delay 0 -from [get_ports scan_en]
}
read_sdc constraints/func.sdc
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# The platform estimates clock wires at 51 ohm/um, while M5, the middle of the tree's layers, has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# They are taken off core_clk for the tree builder, which would otherwise put them on a tree of their own, and are hung on
# the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clock_pins $inst [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [dict size $sram_clock_pins]"

# floorplan landmarks
set dbu [$block getDbUnitsPerMicron]
set west_edge 0
set east_edge 1e12
set macro_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set macro_top [expr {max($macro_top, [$box yMax])}]
}
set spine_x [expr {($west_edge + $east_edge) / 2}]
set channel_y [expr {($macro_top + [[$block getCoreArea] yMax]) / 2}]

# The hub sits on the spine halfway between the two row gaps.
set row_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] == $west_edge} {
    lappend row_edges [$box yMin] [$box yMax]
  }
}
set row_edges [lsort -integer $row_edges]
set hub_y [expr {([lindex $row_edges 1] + [lindex $row_edges end-1]) / 2}]

# trunk
# SLVT BUFx16f stages no more than 90 um apart, from the pin east along the channel above the top row, then down the
# spine to the hub.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set stage_limit [expr {90 * $dbu}]

proc clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# A BUFx16f stage at SS with the Elmore delay of its wire on M5, in ps, for choosing where each tap's feed starts.
proc stage_delay {length} {
  global dbu
  set length [expr {$length / double($dbu)}]
  return [expr {22.0 + 0.5 * 19.3e-3 * 0.1716 * $length * $length + 19.3e-3 * $length * 4.0}]
}

set points [list [list $port_x $channel_y]]
set steps [expr {int(ceil(abs($spine_x - $port_x) / double($stage_limit)))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$port_x + ($spine_x - $port_x) * $step / double($steps)}] $channel_y]
}
set steps [expr {int(ceil(abs($channel_y - $hub_y) / double($stage_limit)))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list $spine_x [expr {$channel_y + ($hub_y - $channel_y) * $step / double($steps)}]]
}

# The port's sinks are listed before the root buffer joins its net.
set sinks [$port_net getITerms]
set net $port_net
set stage 0
set nodes {}
set arrival 0.0
set previous [lindex $points 0]
foreach point $points {
  set arrival [expr {$arrival + [stage_delay [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]}]
  set net [clock_buffer $trunk_master clkbuf_trunk_$stage {*}$point $net]
  lappend nodes [list $net {*}$point $arrival]
  set previous $point
  incr stage
}
set hub_net $net
puts "trunk stages: $stage, hub at [format {%.1f %.1f} [expr {$spine_x / double($dbu)}] [expr {$hub_y / double($dbu)}]] um"

# clock gate clones
# A gate's clock pin is a sink of its own, ahead of its registers by the gate and whatever tree lies below it. Each gate
# is therefore cloned, one ICGx5 SLVT for each group of about 10 of its registers, so that the gates become leaves of
# the register tree and drive their groups directly. Every clone shares the original's enable and test enable.
proc group_points {points count} {
  set points [lsort -integer -index 0 $points]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [lrange [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set groups [lrepeat [llength $centers] {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      set index 0
      foreach center $centers {
        lassign $center center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set group [lindex $groups $best]
      lappend group $point
      lset groups $best $group
    }
    set kept {}
    set centers {}
    foreach group $groups {
      if {[llength $group] == 0} continue
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      lappend kept $group
    }
    set groups $kept
  }
  set result {}
  foreach group $groups center $centers {
    lappend result [list $center [lmap point $group {lindex $point 2}]]
  }
  return $result
}

proc pin_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  return $points
}

set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_group_size 10
set gates 0
set clones 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  incr gates
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set count [expr {max(1, int(round([llength $loads] / double($gate_group_size))))}]
  set index 0
  foreach group [group_points [pin_points $loads] $count] {
    lassign $group center members
    lassign $center x y
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
      foreach pin {ENA SE CLK} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$gated_net getName]_$index]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach member $members {
        $member disconnect
        $member connect $clone_net
      }
      incr clones
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $gates, clones added: $clones"

# taps
# The sinks are split into groups of about 400, each on a tap at its middle. Each tap has a feed of its own from the
# trunk stage that reaches it first by the stage model, taking the stage furthest along the trunk among those within
# 8 ps of the first. A feed runs north or south to the tap's height and then east or west, with a repeater at most
# every 110 um. A point that falls on a macro moves to the macro's nearer side.
proc legal_point {x y} {
  global block dbu
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 2 * $dbu}]
      } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
      }
    }
  }
  return [list $x $y]
}

set leaf_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_trunk_0"} continue
  lappend leaf_pins $iterm
}
set feed_limit [expr {110 * $dbu}]
set tap_nets {}
foreach group [group_points [pin_points $leaf_pins] [expr {int(round([llength $leaf_pins] / 400.0))}]] {
  lassign $group center members
  lassign [legal_point {*}$center] tap_x tap_y
  set estimates {}
  foreach node $nodes {
    lassign $node node_net node_x node_y node_arrival
    set length [expr {abs($tap_x - $node_x) + abs($tap_y - $node_y)}]
    set segments [expr {max(1, int(ceil($length / double($feed_limit))))}]
    lappend estimates [expr {$node_arrival + 22.0 + $segments * [stage_delay [expr {$length / $segments}]]}]
  }
  set earliest [tcl::mathfunc::min {*}$estimates]
  foreach node $nodes estimate $estimates {
    if {$estimate <= $earliest + 8.0} {
      set source $node
      set best_arrival $estimate
    }
  }
  lassign $source net source_x source_y
  set tap [llength $tap_nets]
  set net [clock_buffer $trunk_master clkbuf_feed_${tap}_0 $source_x $source_y $net]
  set rise [expr {abs($tap_y - $source_y)}]
  set length [expr {$rise + abs($tap_x - $source_x)}]
  set repeaters [expr {int(ceil($length / double($feed_limit))) - 1}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {$length * $step / double($repeaters + 1)}]
    if {$along <= $rise} {
      set point [list $source_x [expr {$source_y + ($tap_y > $source_y ? $along : -$along)}]]
    } else {
      set point [list [expr {$source_x + ($tap_x > $source_x ? 1 : -1) * ($along - $rise)}] $tap_y]
    }
    set net [clock_buffer $trunk_master clkbuf_feed_${tap}_$step {*}[legal_point {*}$point] $net]
  }
  set tap_net [clock_buffer $trunk_master clkbuf_tap_$tap $tap_x $tap_y $net]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "tap %2d: %3d sinks at %.0f %.0f um, fed from %s, estimate %.0f ps" $tap [llength $members] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [[lindex $source 0] getName] $best_arrival]
}

# tree
clock_tree_synthesis \
  -clk_nets [join [concat $tap_nets mgmt_clk]] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# SRAM clock pins onto the register tree
# Each SRAM gets a strong buffer on a net of the ungated core_clk tree, which drives the wire to a small buffer beside the
# SRAM's 25 fF clock pin. The nearest leaf is no tap for the outer columns, whose SRAMs lie 130 to 180 um from any
# ungated register, so the tap is chosen by its arrival: the tap's arrival, the two buffers and the wire (Elmore, M5)
# should match the mean arrival at the leaves. A tap takes at most two SRAMs. The two buffers are counted at 70 ps,
# which allows for the load that the SRAM's own buffer adds to its tap.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

proc slow_arrival {pin_name} {
  set arrival 0.0
  set paths [[lindex [[sta::find_pin $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set arrival [expr {max($arrival, 1e12 * [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

estimate_parasitics -placement
sta::worst_slack_cmd max

# tap balance
# The builder balances each tap's tree on its own, and the feeds differ in length. A tap whose latest register is more
# than 10 ps ahead of the latest in the block, at SS, gets BUFx6f stages in front of it, about one for each 14 ps. The
# target stays at the first pass's latest, so that an overshoot does not raise it.
proc tap_arrival {tap_net} {
  set latest 0.0
  set nets [list $tap_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set latest [expr {max($latest, [slow_arrival [$inst getName]/CLK])}]
      }
    }
  }
  return $latest
}

set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set delay_count 0
for {set pass 0} {$pass < 6} {incr pass} {
  set arrivals {}
  foreach name $tap_nets {
    dict set arrivals $name [tap_arrival [$block findNet $name]]
  }
  if {$pass == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts [format "tap arrivals at SS: %s" [join [lmap value [dict values $arrivals] {format %.0f $value}]]]
  set inserted 0
  dict for {name arrival} $arrivals {
    if {$latest - $arrival <= 10.0} continue
    set tap_net [$block findNet $name]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    for {set count [expr {max(1, int(($latest - $arrival - 5.0) / 14.0))}]} {$count > 0} {incr count -1} {
      set input [$tap findITerm A]
      lassign [$input getAvgXY] found x y
      set delayed [clock_buffer $delay_master clkbuf_[string range $name 7 end]_delay_$delay_count $x $y [$input getNet]]
      $input disconnect
      $input connect $delayed
      incr delay_count
      incr inserted
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "tap delay buffers: $delay_count"

# early clock gates
# The builder gives the gates on a tap a shallower tree than the registers. A gate more than 70 ps ahead of the latest
# register gets BUFx6f stages in front of its clock pin, as long as its own registers stay ahead of the latest.
set gate_delays 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set gate_arrival [slow_arrival [$inst getName]/CLK]
  set registers_arrival 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set registers_arrival [expr {max($registers_arrival, [slow_arrival [[$iterm getInst] getName]/CLK])}]
    }
  }
  set count [expr {min(int(ceil(($latest - 70.0 - $gate_arrival) / 14.0)), int(($latest - $registers_arrival) / 14.0))}]
  for {} {$count > 0} {incr count -1} {
    lassign [$clock_pin getAvgXY] found x y
    set delayed [clock_buffer $delay_master clkbuf_gate_delay_$gate_delays $x $y [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $delayed
    incr gate_delays
  }
}
puts "gate delay buffers: $gate_delays"
estimate_parasitics -placement
sta::worst_slack_cmd max

set taps {}
set leaf_total 0.0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match BUF*_SL [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} continue
  set arrival [slow_arrival [$inst getName]/Y]
  set points {}
  set leaf 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf 1
    }
  }
  if {$leaf} {
    set leaf_total [expr {$leaf_total + $arrival}]
    incr leaf_count
  }
  lappend taps [list $net $arrival $points]
}
set target [expr {$leaf_total / $leaf_count}]
puts [format "ungated tree nets: %d, mean leaf arrival at SS %.1f ps" [llength $taps] $target]

set wire_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set buffer_delay 70.0
set elmore [expr {0.5 * 19.3 * 0.1716 * 1e-3}]
set sram_count {}
dict for {sram original} $sram_clock_pins {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e12
  foreach tap $taps {
    lassign $tap net arrival points
    if {[dict exists $sram_count $net] && [dict get $sram_count $net] >= 2} continue
    set distance 1e12
    foreach point $points {
      lassign $point x y
      set here [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$here < $distance} {
        set distance $here
        set place $point
      }
    }
    set estimate [expr {$arrival + $buffer_delay + $elmore * $distance * $distance}]
    set error [expr {abs($estimate - $target) + 0.05 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $place $distance $estimate]
    }
  }
  lassign $best net place distance estimate
  dict incr sram_count $net
  set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]
  set wire [clock_buffer $wire_master clkbuf_sram_wire_$name {*}$place $net]
  $pin connect [clock_buffer $pin_master clkbuf_sram_pin_$name $pin_x $pin_y $wire]
  puts [format "%-45s %s -> %s, %.1f um, estimate %.1f ps" [$sram getName] $original [$net getName] $distance $estimate]
}
detailed_placement
write_db $backend/cts_tree.odb

# trunk rule
# Nets that drive only tree buffers form the trunk, and take double width and spacing on the clock layers.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match BUF*_SL [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$loads && $loads == $buffers} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk
  }
}
puts "trunk nets: $trunk"

# constraints after the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

# repair at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
write_db $backend/cts.odb

# reports
# Reports are in the functional mode, with the scan enable held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report [open $backend/cts_report.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report
utl::redirectFileAppendBegin $backend/cts_report.txt
report_design_area
report_cell_usage
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $backend/cts_worst_paths.txt
