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
set_routing_layers -signal M2-M7 -clock M6-M7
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
# down the spine with a stage at each row gap and on to 30 um above the south edge, where the learn and control units
# sit. Every stage sits in the channel, in a row gap or in the spine, so the feeds that leave it run along the gap and
# drop into a column without crossing a macro.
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
set core [$block getCoreArea]
set south_y [expr {[$core yMin] + 30 * $dbu}]
set from_y $channel_y
foreach gap_y [concat $gap_ys [list $south_y]] {
  set steps [expr {int(ceil(abs($from_y - $gap_y) / double($stage_limit)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $spine_x [expr {$from_y + ($gap_y - $from_y) * $step / double($steps)}]]
  }
  set from_y $gap_y
}

# A node is a stage's place on the tree: the net that reaches it, the stage buffer there and its estimated arrival.
# The port's sinks are listed before the root buffer joins its net.
set sinks [$port_net getITerms]
set net $port_net
set stage 0
set nodes {}
set trunk_chain {}
set arrival 11.0
set previous [lindex $points 0]
foreach point $points {
  set arrival [expr {$arrival + [stage_delay [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]}]
  set input $net
  set net [clock_buffer $trunk_master clkbuf_trunk_$stage {*}$point $input]
  if {$stage > 0 && abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) >= 60 * $dbu} {
    foreach part {1 2} {
      lappend nodes [list $input [expr {[lindex $previous 0] + ([lindex $point 0] - [lindex $previous 0]) * $part / 3.0}] \
        [expr {[lindex $previous 1] + ([lindex $point 1] - [lindex $previous 1]) * $part / 3.0}] [expr {$arrival - 8.0 + 2.0 * $part}] \
        trunk_${stage}_part$part]
    }
  }
  lappend nodes [list $input {*}$point $arrival trunk_$stage]
  lappend trunk_chain clkbuf_trunk_$stage
  set previous $point
  incr stage
}
puts "trunk stages: $stage"

# branches
# At each row gap a branch runs east and west from the spine along the gap to 30 um inside the core edge, with a stage
# at most every 100 um. Its first stage sits beside the trunk stage at the gap, on the same net, so a branch costs the
# trunk one more input at the end of its wire and no more. Stages that feed nothing are taken out once the feeds are
# placed.
set branch_chains {}
foreach node $nodes {
  lassign $node input x y arrival
  set gap -1
  foreach gap_y $gap_ys {
    if {abs($y - $gap_y) < 1} {
      set gap [lsearch -exact $gap_ys $gap_y]
    }
  }
  if {$gap < 0} continue
  foreach {side end_x} [list east [expr {[$core xMax] - 30 * $dbu}] west [expr {[$core xMin] + 30 * $dbu}]] {
    set steps [expr {int(ceil(abs($end_x - $x) / double($stage_limit)))}]
    set branch_net [clock_buffer $trunk_master clkbuf_branch_${gap}_${side}_0 $x [expr {$y - 2 * $dbu}] $input]
    set branch_arrival $arrival
    set chain [list clkbuf_branch_${gap}_${side}_0]
    for {set step 1} {$step <= $steps} {incr step} {
      set point_x [expr {$x + ($end_x - $x) * $step / double($steps)}]
      set branch_arrival [expr {$branch_arrival + [stage_delay [expr {abs($end_x - $x) / double($steps)}]]}]
      set name clkbuf_branch_${gap}_${side}_$step
      set stage_input $branch_net
      set branch_net [clock_buffer $trunk_master $name $point_x $y $stage_input]
      lappend chain $name
      set step_length [expr {abs($end_x - $x) / double($steps)}]
      if {$step_length >= 60 * $dbu} {
        foreach part {1 2} {
          lappend nodes [list $stage_input [expr {$point_x - ($end_x - $x) * (3 - $part) / double(3 * $steps)}] $y \
            [expr {$branch_arrival - 8.0 + 2.0 * $part}] branch_${gap}_${side}_${step}_part$part]
        }
      }
      lappend nodes [list $stage_input $point_x $y $branch_arrival branch_${gap}_${side}_$step]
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
# Registers and clone clock pins are split into groups of about 270, and each group into taps of at most 12 leaves:
# ungated registers in clusters of about 20 on a BUFx12f leaf, and each clone as a leaf of its own. A tap buffer drives
# its leaves directly, so every register sits two buffers below its tap. Each SRAM clock pin has a BUFx12f leaf beside
# it and a tap of its own, because one tap spread over several macros of a column put up to 135 ps below the tap.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_size 20
set tap_leaves 12
set tap_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_trunk_0"} continue
  lappend tap_pins $iterm
}
set tap_parts {}
foreach group [group_points [pin_points $tap_pins] [expr {int(round([llength $tap_pins] / 270.0))}]] {
  lassign $group center members
  set tap [llength $tap_parts]
  set registers {}
  set leaves {}
  foreach iterm $members {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
      set name clkbuf_leaf_${tap}_$leaf_index
      set leaf_net [clock_buffer $leaf_master $name $x $y ""]
      set pins {}
      foreach iterm $leaf_members {
        $iterm disconnect
        $iterm connect $leaf_net
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
      lappend leaves [list $x $y [[$block findInst $name] findITerm A] $pins]
      incr leaf_index
    }
  }
  set lookup {}
  foreach leaf $leaves {
    dict set lookup [lindex $leaf 2] $leaf
  }
  set pending [list $leaves]
  while {[llength $pending]} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $part] <= $tap_leaves} {
      lappend tap_parts $part
      continue
    }
    foreach piece [group_points [lmap leaf $part {lrange $leaf 0 2}] [expr {int(ceil([llength $part] / double($tap_leaves)))}]] {
      lappend pending [lmap iterm [lindex $piece 1] {dict get $lookup $iterm}]
    }
  }
}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  lassign [legal_point $x $y] x y
  set leaf_net [clock_buffer $leaf_master clkbuf_sram_$name $x $y ""]
  $iterm connect $leaf_net
  lappend tap_parts [list [list $x $y [[$block findInst clkbuf_sram_$name] findITerm A] [list "[$inst getName]/clk"]]]
}

# tap buffers
# A tap buffer is placed at the mean of its leaves; its input is connected once its feed is built.
set taps {}
set tap_sinks {}
set group_sinks {}
set tap 0
foreach leaves $tap_parts {
  set sum_x 0.0
  set sum_y 0.0
  set all_pins {}
  foreach leaf $leaves {
    lassign $leaf x y input pins
    lappend all_pins {*}$pins
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [legal_point [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]] tap_x tap_y
  set tap_net [clock_buffer $trunk_master clkbuf_tap_$tap $tap_x $tap_y ""]
  foreach leaf $leaves {
    [lindex $leaf 2] connect $tap_net
  }
  dict set group_sinks clkbuf_tap_$tap $all_pins
  dict set tap_sinks clkbuf_tap_$tap [list clkbuf_tap_$tap]
  set srams [llength [lsearch -all -glob $all_pins */clk]]
  lappend taps [list $tap $tap_x $tap_y [llength $all_pins] [llength $leaves] $srams]
  incr tap
}
puts "taps: $tap"

# feeds
# A node is a stage's place on the tree, or one of the two points that divide the wire into it in thirds. Each tap is
# fed from the node that reaches it first by the stage model, taking the nearest among nodes within 8 ps of the first.
# A node's feeds leave through one splitter placed there on the incoming wire, at most six feeds to it, so the trunk
# and branch stages drive only their wire and the few inputs along it, and a feed starts at the depth of the stage
# beside it. A splitter drives a tap within 60 um directly; a farther feed starts with a buffer beside the splitter
# and has a repeater at most every 100 um. The port's own node feeds nothing, because the port drives its net.
set direct_reach [expr {60 * $dbu}]
set split_fanout 6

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

proc feed_estimate {node tap_x tap_y} {
  global stage_limit feeds_at direct_reach split_fanout
  lassign $node node_net node_x node_y node_arrival name
  set length [expr {abs($tap_x - $node_x) + abs($tap_y - $node_y)}]
  set estimate $node_arrival
  if {[dict exists $feeds_at $name]} {
    set feeds [dict get $feeds_at $name]
    if {$feeds >= $split_fanout} {
      return 1e9
    }
    set estimate [expr {$estimate + 3.0 * $feeds}]
  }
  if {$length <= $direct_reach} {
    return [expr {$estimate + [stage_delay $length] - 22.0}]
  }
  set segments [expr {max(1, int(ceil($length / double($stage_limit))))}]
  return [expr {$estimate + $segments * [stage_delay [expr {$length / $segments}]]}]
}

# A feed runs along its node's channel or row gap, then north or south at the tap. A feed to a tap in the spine passes
# the trunk and the other feeds there, so each of its two runs may be at most one stage long.
proc feed_candidates {tap_x tap_y} {
  global nodes west_edge east_edge stage_limit
  set allowed {}
  foreach node [lrange $nodes 1 end] {
    lassign $node node_net node_x node_y
    if {$tap_x > $west_edge && $tap_x < $east_edge &&
        (abs($tap_y - $node_y) > $stage_limit || abs($tap_x - $node_x) > $stage_limit)} continue
    lappend allowed $node
  }
  return $allowed
}

set feeds_at {}
set order {}
foreach entry $taps {
  lassign $entry tap tap_x tap_y
  lappend order [list $tap [tcl::mathfunc::min {*}[lmap node [feed_candidates $tap_x $tap_y] {feed_estimate $node $tap_x $tap_y}]]]
}
set sources {}
foreach item [lsort -real -decreasing -index 1 $order] {
  set tap [lindex $item 0]
  lassign [lindex $taps $tap] tap tap_x tap_y
  set candidates [feed_candidates $tap_x $tap_y]
  set estimates [lmap node $candidates {feed_estimate $node $tap_x $tap_y}]
  set earliest [tcl::mathfunc::min {*}$estimates]
  set shortest 1e18
  foreach node $candidates estimate $estimates {
    lassign $node node_net node_x node_y
    set length [expr {abs($tap_x - $node_x) + abs($tap_y - $node_y)}]
    if {$estimate <= $earliest + 8.0 && $length < $shortest} {
      set source $node
      set best_arrival $estimate
      set shortest $length
    }
  }
  dict set sources $tap [list $source $best_arrival]
  dict incr feeds_at [lindex $source 4]
}

# A splitter drives at most 200 um of direct wire, about 40 fF with its inputs, and a tap beyond that gets a feed
# buffer of its own.
set split_wire [expr {200 * $dbu}]
set direct_wire {}
set splits 0
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign [lindex $taps [lindex $item 0]] tap tap_x tap_y sink_count leaf_count srams
  lassign [dict get $sources $tap] source best_arrival
  lassign $source input source_x source_y arrival name
  set length [expr {abs($tap_x - $source_x) + abs($tap_y - $source_y)}]
  set repeaters 0
  set split_name clkbuf_split_$name
  if {[$block findInst $split_name] eq "NULL"} {
    clock_buffer $trunk_master $split_name {*}[legal_point $source_x [expr {$source_y + 2 * $dbu}]] $input
    incr splits
  }
  set net [[[$block findInst $split_name] findITerm Y] getNet]
  set direct [expr {$length <= $direct_reach && ([dict exists $direct_wire $split_name] ? [dict get $direct_wire $split_name] : 0) + $length <= $split_wire}]
  if {$direct} {
    dict incr direct_wire $split_name [expr {int($length)}]
  } else {
    set net [clock_buffer $trunk_master clkbuf_feed_${tap}_0 $source_x $source_y $net]
    lassign [feed $tap $source_x $source_y $tap_x $tap_y $net] net repeaters
    incr repeaters
  }
  [[$block findInst clkbuf_tap_$tap] findITerm A] connect $net
  puts [format "tap %3d: %4d sinks, %2d leaves, %d SRAMs, at %.0f %.0f um, fed at %s over %.0f um with %d buffers, estimate %.0f ps" \
    $tap $sink_count $leaf_count $srams [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] \
    $name [expr {$length / double($dbu)}] $repeaters $best_arrival]
}
puts "splitters: $splits"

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

# clock layers
# Every net of the tree above the leaves routes on M6 and M7 by the global router's clock layer range, here and in the
# routing stage, so that the balance is measured on the layers that the routed tree keeps. The range applies to nets
# of type CLOCK, so the leaf nets, which end on register and SRAM clock pins, are typed as signal nets and route on
# M2 to M7 with the other short nets.
set_routing_layers -signal M2-M7 -clock M6-M7
set tree_nets 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|ICG)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    $net setSigType SIGNAL
    incr leaf_nets
  } else {
    incr tree_nets
  }
}
puts "clock nets on M6 and M7: $tree_nets, leaf nets typed as signal: $leaf_nets"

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
      if {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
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
# only disconnected until the last route. Nets are known by their id, because the second feed plan gives its nets the
# names that the first plan's nets had.
set routed_ids {}
proc route_clock {} {
  global routed_ids
  foreach net [core_clock_nets] {
    if {![dict exists $routed_ids [$net getId]]} {
      dict set routed_ids [$net getId] 1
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

# latest and earliest arrival at SS of the sinks of each tap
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

# Delay stages go in front of a tap buffer, or come out from there.
set delay_index 0
set removed {}
proc set_stages {inst_name chain} {
  global block delay_index removed
  lassign $chain masters tap_master
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne $tap_master} {
    $inst swapMaster [[ord::get_db] findMaster $tap_master]
  }
  while 1 {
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
  }
  foreach master $masters {
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    set delayed [clock_buffer [[ord::get_db] findMaster $master] clkbuf_delay_$delay_index $x $y [$input getNet]]
    $input disconnect
    $input connect $delayed
    incr delay_index
  }
}

# A chain of SLVT hold buffers (HB1xp67 to HB4xp67) with up to two SLVT or LVT BUFx6f stages, and an LVT tap buffer
# for about 5.5 ps more where that comes nearer, which sets a delay to within 2 ps at the least power. A stage's delay
# at SS depends on what it drives, the next stage or the tap buffer: measured on the tree of trial t1 at placement
# parasitics, an HB4xp67 reads 54.5 ps into a hold buffer and 66.3 ps into the tap buffer, an SLVT BUFx6f 17.6 and
# 19.7 ps (stage_delays, with the BUFx6f column read between the two). A BUFx6f stage draws about 4.2 uW on the
# workload and a hold buffer 1.1 to 1.3 uW for up to four times the delay (release 1.2's power table), and the SLVT
# hold buffers slow from FF to SS by 1.8 times against 1.6 to 1.75 for the BUFx6f chains, so the chains move with the
# tree across the corners to within a few picoseconds. RVT would slow twice as much and is left out. The hold
# buffers come first and a BUFx6f, where there is one, drives the tap buffer, which keeps the tap's input edge sharp.
# A tap already made LVT keeps its LVT buffer. Returns the chain's masters and the tap buffer's master.
set stage_delays {
  HB4xp67_ASAP7_75t_SL {HB 54.5 B6 58.0 B16 66.3}
  HB3xp67_ASAP7_75t_SL {HB 43.0 B6 47.0 B16 56.1}
  HB2xp67_ASAP7_75t_SL {HB 31.0 B6 36.6 B16 43.7}
  HB1xp67_ASAP7_75t_SL {HB 21.2 B6 25.8 B16 33.0}
  BUFx6f_ASAP7_75t_SL  {HB 16.5 B6 17.6 B16 19.7}
  BUFx6f_ASAP7_75t_L   {HB 21.5 B6 22.9 B16 22.5}
}
set stage_power {HB 1.2 BUF 4.2}

# the model's delay of a chain ahead of its tap buffer
proc chain_delay {masters tap_master} {
  global stage_delays
  set total [expr {[string match *_L $tap_master] ? 5.5 : 0.0}]
  if {[llength $masters] == 0} {
    return $total
  }
  set next_masters [concat [lrange $masters 1 end] [list $tap_master]]
  foreach master $masters next $next_masters {
    set load [expr {[string match HB* $next] ? "HB" : ([string match BUFx6f* $next] ? "B6" : "B16")}]
    set total [expr {$total + [dict get $stage_delays $master $load]}]
  }
  return $total
}

proc delay_chain {delay {lvt_tap 0}} {
  global stage_delays stage_power
  set small [list {}]
  foreach first [dict keys $stage_delays] {
    if {$first eq "HB4xp67_ASAP7_75t_SL"} continue
    lappend small [list $first]
    foreach second [dict keys $stage_delays] {
      if {$second eq "HB4xp67_ASAP7_75t_SL"} continue
      lappend small [list $first $second]
    }
  }
  set tap_options {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L}
  if {$lvt_tap} {
    set tap_options {BUFx16f_ASAP7_75t_L}
  }
  # within 2 ps the chain of least power wins, and beyond it the nearest
  set best {}
  set best_cost 1e9
  foreach tap_master $tap_options {
    for {set long 0} {$long <= int($delay / 54.5) + 1} {incr long} {
      foreach rest $small {
        set masters [concat [lrepeat $long HB4xp67_ASAP7_75t_SL] [lsort -decreasing $rest]]
        set total [chain_delay $masters $tap_master]
        if {$lvt_tap} {
          # the LVT tap buffer is already in the arrival
          set total [expr {$total - 5.5}]
        }
        set power 0.0
        foreach master $masters {
          set power [expr {$power + [dict get $stage_power [expr {[string match BUF* $master] ? "BUF" : "HB"}]]}]
        }
        set error [expr {abs($delay - $total)}]
        set cost [expr {$error <= 2.0 ? $power + 0.01 * $error : 1000.0 + $error}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $masters $tap_master]
        }
      }
    }
  }
  return $best
}

# feed plan on measured arrivals
# The stage model reads a loaded trunk or branch stage at 31 to 34 ps, where the global route of the tree reads 42 to
# 52 ps, and it knows nothing of the 42 to 86 ps from a tap's input to its latest sink (run clock-06). The first plan
# therefore left the taps at the far end of the lower row gap as the latest, behind three loaded branch stages. The
# feeds are planned again on a global route of the first plan's tree: each node at its measured arrival, and each
# tap with its own measured delay from its input to its latest sink. The plan is the least bound such that every tap
# has a node whose estimated feed arrival plus the tap's own delay stays within it, under each node's limits of six
# feeds and 200 um of direct wire. Taps with the fewest nodes within the bound choose first, each the nearest node
# that keeps it within the bound, and the bound is found by bisection to 0.5 ps. The first plan's splitters and feed
# buffers are disconnected and renamed, and taken out after the last route, since their nets stay in the router's
# list.

# measured arrival at each node
proc measured_nodes {} {
  global nodes block
  set result [list [lindex $nodes 0]]
  foreach node [lrange $nodes 1 end] {
    lassign $node input x y estimate name
    if {[regexp {^(.*)_part([12])$} $name -> stage_name part]} {
      if {[$block findInst clkbuf_split_$name] ne "NULL"} {
        set arrival [slow_arrival clkbuf_split_$name/A]
      } else {
        set start [slow_arrival "[[[$input getFirstOutput] getInst] getName]/Y"]
        set end [slow_arrival clkbuf_$stage_name/A]
        set arrival [expr {$start + ($end - $start) * $part / 3.0}]
      }
    } else {
      set arrival [slow_arrival clkbuf_$name/A]
    }
    if {$arrival <= 0} {
      error "no arrival at node $name"
    }
    puts [format "node %-26s model %6.1f ps, measured %6.1f ps" $name $estimate $arrival]
    lset node 3 $arrival
    lappend result $node
  }
  return $result
}

# For each tap, its candidate nodes by wire length: name, length, direct and buffered feed estimate, node.
proc feed_options {} {
  global taps direct_reach stage_limit
  set options {}
  foreach entry $taps {
    lassign $entry tap tap_x tap_y
    set list {}
    foreach node [feed_candidates $tap_x $tap_y] {
      lassign $node node_net node_x node_y node_arrival name
      set length [expr {abs($tap_x - $node_x) + abs($tap_y - $node_y)}]
      set segments [expr {max(1, int(ceil($length / double($stage_limit))))}]
      set buffered [expr {$node_arrival + $segments * [stage_delay [expr {$length / $segments}]]}]
      set direct [expr {$length <= $direct_reach ? $node_arrival + [stage_delay $length] - 22.0 : 1e9}]
      lappend list [list $name $length $direct $buffered $node]
    }
    dict set options $tap [lsort -real -index 1 $list]
  }
  return $options
}

# A plan within the bound, as a list of {tap node estimate direct}, or an empty list.
proc plan_within {bound options own_delays} {
  global split_fanout split_wire
  set counts {}
  foreach {tap list} $options {
    set own [dict get $own_delays $tap]
    set count 0
    foreach option $list {
      if {min([lindex $option 2], [lindex $option 3]) + $own <= $bound} {
        incr count
      }
    }
    if {$count == 0} {
      return {}
    }
    lappend counts [list $tap $count]
  }
  set feeds {}
  set wire {}
  set plan {}
  foreach item [lsort -integer -index 1 $counts] {
    set tap [lindex $item 0]
    set own [dict get $own_delays $tap]
    set placed 0
    foreach option [dict get $options $tap] {
      lassign $option name length direct buffered node
      if {([dict exists $feeds $name] ? [dict get $feeds $name] : 0) >= $split_fanout} continue
      set used [expr {[dict exists $wire $name] ? [dict get $wire $name] : 0}]
      if {$direct + $own <= $bound && $used + $length <= $split_wire} {
        lappend plan [list $tap $node $direct 1]
        dict incr wire $name [expr {int($length)}]
      } elseif {$buffered + $own <= $bound} {
        lappend plan [list $tap $node $buffered 0]
      } else {
        continue
      }
      dict incr feeds $name
      set placed 1
      break
    }
    if {!$placed} {
      return {}
    }
  }
  return $plan
}

proc plan_feeds {own_delays} {
  set options [feed_options]
  set low 0.0
  foreach {tap list} $options {
    set best 1e9
    foreach option $list {
      set best [expr {min($best, [lindex $option 2], [lindex $option 3])}]
    }
    set low [expr {max($low, $best + [dict get $own_delays $tap])}]
  }
  set high [expr {$low + 200.0}]
  set plan [plan_within $high $options $own_delays]
  if {$plan eq ""} {
    error "no feed plan within [format %.1f $high] ps"
  }
  while {$high - $low > 0.5} {
    set middle [expr {($low + $high) / 2}]
    set trial [plan_within $middle $options $own_delays]
    if {$trial eq ""} {
      set low $middle
    } else {
      set high $middle
      set plan $trial
    }
  }
  puts [format "feed plan on measured arrivals: latest tap estimated at %.1f ps" $high]
  return $plan
}

route_clock
set arrivals [group_arrivals]
report_taps "first feed plan" $arrivals
set own_delays {}
foreach entry $taps {
  set tap [lindex $entry 0]
  dict set own_delays $tap [expr {[lindex [dict get $arrivals clkbuf_tap_$tap] 0] - [slow_arrival clkbuf_tap_$tap/A]}]
}
set nodes [measured_nodes]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(split|feed)_} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  [$inst findITerm A] disconnect
  $inst rename first_plan_[$inst getName]
  $output rename first_plan_[$output getName]
  lappend removed [list $inst $output]
}
set splits 0
foreach entry [plan_feeds $own_delays] {
  lassign $entry tap node estimate direct
  lassign [lindex $taps $tap] tap tap_x tap_y sink_count leaf_count srams
  lassign $node input source_x source_y arrival name
  set length [expr {abs($tap_x - $source_x) + abs($tap_y - $source_y)}]
  set repeaters 0
  set split_name clkbuf_split_$name
  if {[$block findInst $split_name] eq "NULL"} {
    clock_buffer $trunk_master $split_name {*}[legal_point $source_x [expr {$source_y + 2 * $dbu}]] $input
    incr splits
  }
  set net [[[$block findInst $split_name] findITerm Y] getNet]
  if {!$direct} {
    set net [clock_buffer $trunk_master clkbuf_feed_${tap}_0 $source_x $source_y $net]
    lassign [feed $tap $source_x $source_y $tap_x $tap_y $net] net repeaters
    incr repeaters
  }
  [[$block findInst clkbuf_tap_$tap] findITerm A] connect $net
  puts [format "tap %3d: fed at %s over %.0f um with %d buffers, estimate %.0f ps, own delay %.0f ps" $tap $name \
    [expr {$length / double($dbu)}] $repeaters $estimate [dict get $own_delays $tap]]
}
puts "splitters: $splits"

# Trunk and branch stages whose output drives nothing are taken out, from the end of each chain, after the last
# route.
set removed_stages 0
foreach chain [concat [list $trunk_chain] $branch_chains] {
  foreach name [lreverse $chain] {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} break
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    lappend removed [list $inst $output]
    incr removed_stages
  }
}
puts "trunk and branch stages taken out: $removed_stages"
detailed_placement

# tap balance
# Every tap is brought up to the latest tap's arrival by a delay chain in front of its buffer. One trim pass follows on
# a fresh route of the tree, which sets each chain again for what is left over.
route_clock
set arrivals [group_arrivals]
set target [report_taps "before balancing" $arrivals]

# threshold voltage below the early taps
# A tap that needs more than 15 ps of delay takes an LVT tap buffer, leaves and clock gate clones, each about 5 ps
# slower at SS than SLVT and about a fifth lower in internal power (release 1.2: 298 SLVT leaves drew 4.1 mW and 145
# tap buffers 2.7 mW), and its chain is then set for what is left. The latest taps keep SLVT and with it the target.
set lvt_taps {}
dict for {tap groups} $tap_sinks {
  if {$target - [lindex [dict get $arrivals $tap] 0] < 15.0} continue
  set tap_inst [$block findInst $tap]
  foreach iterm [[[$tap_inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [$iterm getInst]
    if {[regsub {_SL$} [[$leaf getMaster] getName] {_L} lvt_master]} {
      $leaf swapMaster [[ord::get_db] findMaster $lvt_master]
    }
  }
  $tap_inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  dict set lvt_taps $tap 1
}
puts "taps with LVT buffers and clones: [dict size $lvt_taps]"
if {[dict size $lvt_taps]} {
  route_clock
  set arrivals [group_arrivals]
  report_taps "after LVT" $arrivals
}

# Each tap's chain is chosen for its delay to the target on the model, and two trim passes follow on the measured
# arrivals, each moving a tap's planned delay by half its residual. Taps on one splitter load each other, and a chain
# of another kind can measure up to 14 ps off the model, so full steps overshoot: in trial t2 taps 340 ps early at
# the balance went to 370 ps at the first trim and back to 343 ps at the second. The pass with the least overshoot
# of the target, then the least spread of the taps' latest arrivals, is kept.
proc balance_score {arrivals target} {
  global tap_sinks
  set latests {}
  dict for {tap groups} $tap_sinks {
    lappend latests [lindex [dict get $arrivals $tap] 0]
  }
  set latest [tcl::mathfunc::max {*}$latests]
  return [expr {2.0 * max(0.0, $latest - $target) + $latest - [tcl::mathfunc::min {*}$latests]}]
}
set base $arrivals
set chains {}
set needs {}
set best_score 1e9
set best_chains {}
foreach pass {balance trim trim} {
  set changed 0
  dict for {tap groups} $tap_sinks {
    set residual [expr {$target - [lindex [dict get $arrivals $tap] 0]}]
    if {$pass eq "balance"} {
      set need [expr {max(0.0, $residual)}]
    } elseif {abs($residual) < 3.0} {
      continue
    } else {
      set need [expr {max(0.0, [dict get $needs $tap] + 0.5 * $residual)}]
    }
    dict set needs $tap $need
    set chain [delay_chain $need [dict exists $lvt_taps $tap]]
    if {[dict exists $chains $tap] && [dict get $chains $tap] eq $chain} continue
    dict set chains $tap $chain
    set_stages $tap $chain
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
  route_clock
  set arrivals [group_arrivals]
  report_taps "after $pass" $arrivals
  set score [balance_score $arrivals $target]
  if {$score < $best_score} {
    set best_score $score
    set best_chains $chains
    set best_pass $pass
  }
}
if {$best_chains ne $chains} {
  dict for {tap chain} $best_chains {
    if {[dict get $chains $tap] ne $chain} {
      set_stages $tap $chain
    }
  }
  set chains $best_chains
  detailed_placement
  route_clock
  set arrivals [group_arrivals]
  report_taps "kept $best_pass" $arrivals
}
foreach entry $removed {
  lassign $entry inst net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set stage_count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_delay_* [$inst getName]]} {
    incr stage_count
  }
}
puts "delay stages: $stage_count"

# per-layer use of the trunk and feed nets in the global route
set layer_lengths {}
foreach net [$block getNets] {
  if {![regexp {^clknet_(trunk|branch|split|feed)_} [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr layer_lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
puts "trunk, branch, splitter and feed guides by layer (um): [join [lmap {layer length} $layer_lengths {format %s:%.0f $layer [expr {$length / double($dbu)}]}]]"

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

# scan chains in the order of the tree
source flow/scan_order.tcl

# The trunk, feeds, tap buffers and delay stages keep their size and rule through repair.
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk|branch|split|feed|tap|delay)_} [$inst getName]]} {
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
# kit hold buffers for hold repair
# The platform keeps every xp cell out of synthesis and repair to ease congestion. The RVT hold buffers are let back in
# for hold repair only, where an HB4xp67 takes the place of two or three BUFx2 at about half the power of one. An
# RVT HB4xp67 adds 88 to 112 ps at SS, so hold repair keeps 15 ps of setup slack, the floor that recovery may spend
# down to, here and in the later stages.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 8 -setup_margin 15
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
