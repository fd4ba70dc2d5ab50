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
# They are taken off core_clk so that the builder of the mgmt_clk tree never sees them, and each is hung later on a
# BUFx12f leaf of its own tap.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [llength $sram_clock_pins]"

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

set row_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] == $west_edge} {
    lappend row_edges [$box yMin] [$box yMax]
  }
}
set row_edges [lsort -integer $row_edges]
set gap_ys {}
for {set index 1} {$index < [llength $row_edges] - 1} {incr index 2} {
  lappend gap_ys [expr {([lindex $row_edges $index] + [lindex $row_edges [expr {$index + 1}]]) / 2}]
}
set gap_ys [lsort -integer -decreasing $gap_ys]
puts "spine at [format %.1f [expr {$spine_x / double($dbu)}]] um, row gaps at [lmap y $gap_ys {format %.1f [expr {$y / double($dbu)}]}] um"

proc clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  if {$input ne ""} {
    [$buffer findITerm A] connect $input
  }
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# A point on a macro moves to the macro's nearer side.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc legal_point {x y} {
  global macro_boxes dbu
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      if {$x - $x_min < $x_max - $x} {
        set x [expr {$x_min - 2 * $dbu}]
      } else {
        set x [expr {$x_max + 2 * $dbu}]
      }
    }
  }
  return [list $x $y]
}

# A BUFx16f stage at SS driving its wire on M6 or M7 and the next stage, in ps, for choosing where each feed starts.
proc stage_delay {length} {
  global dbu
  set length [expr {$length / double($dbu)}]
  return [expr {22.0 + 0.5 * 12.2e-3 * 0.165 * $length * $length + 12.2e-3 * $length * 2.34}]
}

# trunk
# SLVT BUFx16f stages at most 100 um apart, from the pin east along the channel above the top row to the spine, then
# down the spine with a stage at each row gap. Every stage sits in the channel or in a row gap, so the feeds that leave
# it run along the gap and drop into a column without crossing a macro.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set stage_limit [expr {100 * $dbu}]

set points [list [list $port_x $channel_y]]
set steps [expr {int(ceil(abs($spine_x - $port_x) / double($stage_limit)))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$port_x + ($spine_x - $port_x) * $step / double($steps)}] $channel_y]
}
set from_y $channel_y
foreach gap_y $gap_ys {
  set steps [expr {int(ceil(abs($from_y - $gap_y) / double($stage_limit)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $spine_x [expr {$from_y + ($gap_y - $from_y) * $step / double($steps)}]]
  }
  set from_y $gap_y
}

# The port's sinks are listed before the root buffer joins its net.
set sinks [$port_net getITerms]
set net $port_net
set stage 0
set nodes {}
set arrival 11.0
set previous [lindex $points 0]
foreach point $points {
  set arrival [expr {$arrival + [stage_delay [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]}]
  set net [clock_buffer $trunk_master clkbuf_trunk_$stage {*}$point $net]
  lappend nodes [list $net {*}$point $arrival]
  set previous $point
  incr stage
}
puts "trunk stages: $stage"

# branches
# At each row gap a branch runs east and west from the spine along the gap, with a stage at most every 100 um, to
# 30 um inside the core edge. Stages that feed nothing are taken out once the feeds are chosen.
set core [$block getCoreArea]
set branch_chains {}
foreach node $nodes {
  lassign $node net x y arrival
  set gap -1
  foreach gap_y $gap_ys {
    if {abs($y - $gap_y) < 1} {
      set gap [lsearch -exact $gap_ys $gap_y]
    }
  }
  if {$gap < 0} continue
  foreach {side end_x} [list east [expr {[$core xMax] - 30 * $dbu}] west [expr {[$core xMin] + 30 * $dbu}]] {
    set steps [expr {int(ceil(abs($end_x - $x) / double($stage_limit)))}]
    set branch_net $net
    set branch_arrival $arrival
    set chain {}
    for {set step 1} {$step <= $steps} {incr step} {
      set point_x [expr {$x + ($end_x - $x) * $step / double($steps)}]
      set branch_arrival [expr {$branch_arrival + [stage_delay [expr {abs($end_x - $x) / double($steps)}]]}]
      set name clkbuf_branch_${gap}_${side}_$step
      set branch_net [clock_buffer $trunk_master $name $point_x $y $branch_net]
      lappend chain $name
      lappend nodes [list $branch_net $point_x $y $branch_arrival]
    }
    lappend branch_chains $chain
  }
}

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
# The sinks are split into groups of about 270 tap sinks (ungated registers, clone clock pins and SRAM clock pins), and a
# group over 400 is split again, which keeps each tap within reach of one level below it.
set tap_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_trunk_0"} continue
  lappend tap_pins $iterm
}
lappend tap_pins {*}$sram_clock_pins
set tap_groups {}
foreach group [group_points [pin_points $tap_pins] [expr {int(round([llength $tap_pins] / 270.0))}]] {
  lassign $group center members
  if {[llength $members] <= 400} {
    lappend tap_groups $group
    continue
  }
  lappend tap_groups {*}[group_points [pin_points $members] [expr {int(ceil([llength $members] / 270.0))}]]
}

# tree below each tap
# The builder gives a tap of 400 sinks several levels and buffers the clones' gated nets, so the levels are built
# here: ungated registers in groups of about 20 on a BUFx12f leaf, each clone as a leaf of its own, each SRAM clock
# pin on a named BUFx12f leaf beside it, and about 8 leaves on each level-1 BUFx16f. A group of more than 64 leaves is
# split into taps of its own, and a tap of 12 leaves or fewer drives them directly. Gated nets stay unbuffered.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_size 20
set level_size 8
set taps {}
set tap_sinks {}
set group_sinks {}
set tap_parts {}
set tap_index 0
foreach group $tap_groups {
  lassign $group center members
  set tap $tap_index
  incr tap_index
  set registers {}
  set leaves {}
  set srams 0
  foreach iterm $members {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
      lassign [legal_point $x $y] x y
      set leaf_net [clock_buffer $leaf_master clkbuf_sram_$name $x $y ""]
      $iterm connect $leaf_net
      lappend leaves [list $x $y [[$block findInst clkbuf_sram_$name] findITerm A] [list "[$inst getName]/clk"]]
      incr srams
    } elseif {[string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      set pins {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins "[[$load getInst] getName]/CLK"
        }
      }
      lappend leaves [list $x $y $iterm $pins]
    } else {
      lappend registers $iterm
    }
  }
  set leaf_index 0
  if {[llength $registers]} {
    foreach cluster [group_points [pin_points $registers] [expr {int(ceil([llength $registers] / double($leaf_size)))}]] {
      lassign $cluster leaf_center leaf_members
      lassign [legal_point {*}$leaf_center] x y
      set leaf_net [clock_buffer $leaf_master clkbuf_leaf_${tap}_$leaf_index $x $y ""]
      set pins {}
      foreach iterm $leaf_members {
        $iterm disconnect
        $iterm connect $leaf_net
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
      lappend leaves [list $x $y [[$block findInst clkbuf_leaf_${tap}_$leaf_index] findITerm A] $pins]
      incr leaf_index
    }
  }
  set parts [expr {int(ceil([llength $leaves] / 64.0))}]
  if {$parts > 1} {
    set lookup {}
    foreach leaf $leaves {
      dict set lookup [lindex $leaf 2] $leaf
    }
    foreach part [group_points [lmap leaf $leaves {lrange $leaf 0 2}] $parts] {
      lappend tap_parts [lmap iterm [lindex $part 1] {dict get $lookup $iterm}]
    }
  } else {
    lappend tap_parts $leaves
  }
}

# level-1 buffers and tap buffer of each part
# A part keeps about 8 leaves on each level-1 buffer, and a cluster of more than 10 is split again.
proc level_groups {leaves} {
  global level_size
  set groups {}
  foreach cluster [group_points [lmap leaf $leaves {lrange $leaf 0 2}] [expr {int(ceil([llength $leaves] / double($level_size)))}]] {
    set members [lindex $cluster 1]
    if {[llength $members] <= 10} {
      lappend groups $members
      continue
    }
    set lookup {}
    foreach leaf $leaves {
      dict set lookup [lindex $leaf 2] $leaf
    }
    foreach piece [group_points [lmap iterm $members {lrange [dict get $lookup $iterm] 0 2}] \
      [expr {int(ceil([llength $members] / double($level_size)))}]] {
      lappend groups [lindex $piece 1]
    }
  }
  return $groups
}

set tap 0
foreach leaves $tap_parts {
  set tap_inputs {}
  set groups {}
  set sum_x 0.0
  set sum_y 0.0
  set all_pins {}
  set lookup {}
  foreach leaf $leaves {
    dict set lookup [lindex $leaf 2] $leaf
  }
  if {[llength $leaves] <= 12} {
    foreach leaf $leaves {
      lassign $leaf x y input pins
      lappend tap_inputs $input
      lappend all_pins {*}$pins
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $leaves]
    dict set group_sinks clkbuf_tap_$tap $all_pins
    lappend groups clkbuf_tap_$tap
    set level_count 0
  } else {
    set count 0
    foreach members [level_groups $leaves] {
      set sum_member_x 0.0
      set sum_member_y 0.0
      foreach iterm $members {
        lassign [dict get $lookup $iterm] x y
        set sum_member_x [expr {$sum_member_x + $x}]
        set sum_member_y [expr {$sum_member_y + $y}]
      }
      lassign [legal_point [expr {$sum_member_x / [llength $members]}] [expr {$sum_member_y / [llength $members]}]] x y
      set name clkbuf_level_${tap}_$count
      set level_net [clock_buffer $trunk_master $name $x $y ""]
      set pins {}
      foreach iterm $members {
        $iterm connect $level_net
        lappend pins {*}[lindex [dict get $lookup $iterm] 3]
      }
      lappend tap_inputs [[$block findInst $name] findITerm A]
      dict set group_sinks $name $pins
      lappend groups $name
      lappend all_pins {*}$pins
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set level_count $count
  }
  lassign [legal_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] tap_x tap_y
  dict set tap_sinks clkbuf_tap_$tap $groups
  set srams [llength [lsearch -all -glob $all_pins */clk]]
  lappend taps [list $tap $tap_x $tap_y $tap_inputs [llength $all_pins] [llength $leaves] $srams $level_count]
  incr tap
}

# feeds
# Each tap has a feed of its own from the trunk or branch stage that reaches it first by the stage model, taking the
# stage furthest along among those within 8 ps of the first, and counting 4 ps for each feed that a stage already has.
# Taps are served from the farthest. A feed runs east or west along its stage's channel or row gap, then north or
# south in the tap's column, with a BUFx16f repeater at most every 100 um. A stage with several feeds drives each
# through a BUFx16f beside it, so that its net carries only short stubs besides the next stage.
proc feed {tap from_x from_y to_x to_y net} {
  global trunk_master stage_limit
  set rise [expr {abs($to_y - $from_y)}]
  set run [expr {abs($to_x - $from_x)}]
  set length [expr {$rise + $run}]
  set steps [expr {int(ceil($length / double($stage_limit)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $run} {
      set point [list [expr {$from_x + ($to_x > $from_x ? $along : -$along)}] $from_y]
    } else {
      set point [list $to_x [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run)}]]
    }
    set net [clock_buffer $trunk_master clkbuf_feed_${tap}_$step {*}[legal_point {*}$point] $net]
  }
  return [list $net [expr {max(0, $steps - 1)}]]
}

proc feed_estimates {tap_x tap_y} {
  global nodes stage_limit feeds_at
  set estimates {}
  foreach node $nodes {
    lassign $node node_net node_x node_y node_arrival
    set length [expr {abs($tap_x - $node_x) + abs($tap_y - $node_y)}]
    set segments [expr {max(1, int(ceil($length / double($stage_limit))))}]
    set penalty [expr {[dict exists $feeds_at [$node_net getName]] ? 4.0 * [dict get $feeds_at [$node_net getName]] : 0.0}]
    lappend estimates [expr {$node_arrival + $segments * [stage_delay [expr {$length / $segments}]] + $penalty}]
  }
  return $estimates
}

set feeds_at {}
set order {}
foreach entry $taps {
  lassign $entry tap tap_x tap_y
  lappend order [list $tap [tcl::mathfunc::min {*}[feed_estimates $tap_x $tap_y]]]
}
set sources {}
foreach item [lsort -real -decreasing -index 1 $order] {
  set tap [lindex $item 0]
  lassign [lindex $taps $tap] tap tap_x tap_y
  set estimates [feed_estimates $tap_x $tap_y]
  set earliest [tcl::mathfunc::min {*}$estimates]
  foreach node $nodes estimate $estimates {
    if {$estimate <= $earliest + 8.0} {
      set source $node
      set best_arrival $estimate
    }
  }
  dict set sources $tap [list $source $best_arrival]
  dict incr feeds_at [[lindex $source 0] getName]
}

foreach entry $taps {
  lassign $entry tap tap_x tap_y tap_inputs sink_count leaf_count srams level_count
  lassign [dict get $sources $tap] source best_arrival
  lassign $source net source_x source_y
  set source_name [$net getName]
  if {[dict get $feeds_at $source_name] > 1} {
    set net [clock_buffer $trunk_master clkbuf_feed_${tap}_0 $source_x $source_y $net]
  }
  lassign [feed $tap $source_x $source_y $tap_x $tap_y $net] net repeaters
  set tap_net [clock_buffer $trunk_master clkbuf_tap_$tap $tap_x $tap_y $net]
  foreach iterm $tap_inputs {
    $iterm connect $tap_net
  }
  puts [format "tap %2d: %4d sinks, %3d leaves, %d SRAMs, %2d level-1 buffers, at %.0f %.0f um, fed from %s with %d repeaters, estimate %.0f ps" \
    $tap $sink_count $leaf_count $srams $level_count [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] \
    $source_name $repeaters $best_arrival]
}

foreach chain $branch_chains {
  foreach name [lreverse $chain] {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# mgmt_clk tree
clock_tree_synthesis \
  -clk_nets mgmt_clk \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# trunk rule
# The extraction rules credit no wider wire on M6 and M7 (a 100 um M6 wire reads 11.9 ohm/um at 0.032 and at 0.16 um
# width), so trunk, branch and feed nets keep the minimum width and take double spacing on M6 and M7. Their M4 and M5
# spacing of 0.6 um costs more tracks than a global-routing cell holds, which keeps the global router off those layers
# for these nets (it put most of them on M4 and M5 otherwise). Only the via landings at the buffer pins use M4 and M5.
create_ndr -name clock_trunk -spacing {M4:M5 0.6 M6:M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clknet_(trunk|branch|feed)_} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    lappend trunk_nets $net
  }
}
puts "trunk, branch and feed nets: [llength $trunk_nets]"

# parasitics of the tree as routed
# Balancing reads the clock nets from a global route of the core_clk tree alone, so that each net is timed on the
# layers that the router gives it rather than on one layer's estimate.
proc core_clock_nets {} {
  global port_net
  set found {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# The router keeps its list of nets to route between calls, so each net joins it once, and a delay stage taken out is
# only disconnected until the last route.
set routed_names {}
proc route_clock {} {
  global routed_names
  foreach net [core_clock_nets] {
    if {![dict exists $routed_names [$net getName]]} {
      dict set routed_names [$net getName] 1
      grt::add_net_to_route $net
    }
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

proc slow_arrival {pin_name} {
  set arrival 0.0
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return $arrival
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set arrival [expr {max($arrival, 1e12 * [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

# latest and earliest arrival at SS of each group of sinks below a level-1 buffer, or below a tap without one
proc group_arrivals {} {
  global group_sinks
  set arrivals {}
  dict for {name pins} $group_sinks {
    set latest 0.0
    set earliest 1e9
    foreach pin $pins {
      set time [slow_arrival $pin]
      set latest [expr {max($latest, $time)}]
      set earliest [expr {min($earliest, $time)}]
    }
    dict set arrivals $name [list $latest $earliest]
  }
  return $arrivals
}

proc report_taps {label arrivals} {
  global tap_sinks
  set lines {}
  set all_latest 0.0
  set all_earliest 1e9
  set tap_latests {}
  dict for {tap groups} $tap_sinks {
    set latest 0.0
    set earliest 1e9
    foreach group $groups {
      lassign [dict get $arrivals $group] group_latest group_earliest
      set latest [expr {max($latest, $group_latest)}]
      set earliest [expr {min($earliest, $group_earliest)}]
    }
    lappend tap_latests $latest
    lappend lines [format "%.0f/%.0f" $latest [expr {$latest - $earliest}]]
    set all_latest [expr {max($all_latest, $latest)}]
    set all_earliest [expr {min($all_earliest, $earliest)}]
  }
  puts [format "%s: tap latest/spread at SS %s" $label [join $lines]]
  puts [format "%s: spread of tap latest %.1f ps, sinks %.1f to %.1f ps" $label \
    [expr {$all_latest - [tcl::mathfunc::min {*}$tap_latests]}] $all_earliest $all_latest]
  return $all_latest
}

# Delay stages go in front of a tap or level-1 buffer, or come out from there.
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set delay_index 0
set removed {}
proc adjust_stages {inst_name count} {
  global block delay_master delay_index removed
  set inst [$block findInst $inst_name]
  set changed 0
  for {} {$count > 0} {incr count -1} {
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    set delayed [clock_buffer $delay_master clkbuf_delay_$delay_index $x $y [$input getNet]]
    $input disconnect
    $input connect $delayed
    incr delay_index
    incr changed
  }
  for {} {$count < 0} {incr count} {
    set input [$inst findITerm A]
    set stage_inst [[[$input getNet] getFirstOutput] getInst]
    if {![string match clkbuf_delay_* [$stage_inst getName]]} break
    set feed_net [[$stage_inst findITerm A] getNet]
    set stage_net [$input getNet]
    $input disconnect
    [$stage_inst findITerm A] disconnect
    [$stage_inst findITerm Y] disconnect
    lappend removed [list $stage_inst $stage_net]
    $input connect $feed_net
    incr changed
  }
  return $changed
}

# tap balance
# Every group of sinks is brought up to the latest group's arrival with SLVT BUFx6f delay stages of about 14 ps at SS
# each, rounded to the nearest stage: first in front of the tap buffer, by the deficit of the tap's latest group, then in
# front of each level-1 buffer by what remains. One trim pass follows on a fresh route of the tree, which adds or
# removes stages by the same rule against the first pass's latest.
set delay_stage 14.0
route_clock
set arrivals [group_arrivals]
set target [report_taps "before balancing" $arrivals]
foreach pass {balance trim} {
  set changed 0
  dict for {tap groups} $tap_sinks {
    set latest 0.0
    foreach group $groups {
      set latest [expr {max($latest, [lindex [dict get $arrivals $group] 0])}]
    }
    set count [expr {int(round(($target - $latest) / $delay_stage))}]
    incr changed [adjust_stages $tap $count]
    if {[llength $groups] == 1 && [lindex $groups 0] eq $tap} continue
    foreach group $groups {
      set remaining [expr {$target - [lindex [dict get $arrivals $group] 0] - $count * $delay_stage}]
      incr changed [adjust_stages $group [expr {int(round($remaining / $delay_stage))}]]
    }
  }
  if {$changed == 0} break
  detailed_placement
  route_clock
  set arrivals [group_arrivals]
  report_taps "after $pass" $arrivals
}
foreach entry $removed {
  lassign $entry inst net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "delay stages: [expr {$delay_index - [llength $removed]}], taken out in the trim: [llength $removed]"

# per-layer use of the trunk and feed nets in the global route
set layer_lengths {}
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr layer_lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
puts "trunk, branch and feed guides by layer (um): [join [lmap {layer length} $layer_lengths {format %s:%.0f $layer [expr {$length / double($dbu)}]}]]"

# SRAM clock pins against their taps
dict for {tap groups} $tap_sinks {
  foreach group $groups {
    foreach pin [dict get $group_sinks $group] {
      if {![string match */clk $pin]} continue
      puts [format "SRAM %-45s below %-18s %.1f ps, group latest %.1f ps" $pin $group [slow_arrival $pin] \
        [lindex [dict get $arrivals $group] 0]]
    }
  }
}

# The trunk, feeds, tap buffers and delay stages keep their size and rule through repair.
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk|branch|feed|tap|delay)_} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  $net clearGuides
}
write_db $backend/cts_tree.odb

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
