# Sourced by the tree stage once the taps are balanced, with the tree's global route timed. Needs the tree's
# group_sinks and slow_arrival.
#
# The scan stage stitches each chain by location before the tree exists, so neighbours in a chain sit under different
# taps, and hold repair put buffers on most of their hops (release 1.2: 8,509 hold buffers, 81% of them at scan
# inputs). Each core chain keeps its flops and is stitched again in the order of the tree: down the west half of its
# strip and back up the east half one tap at a time, and within a tap one leaf at a time from the latest leaf to the
# earliest, so that a hop inside a tap never captures later than it launches. A chain changes tap only between two
# tap portions. The mgmt_clk chain keeps its order.

set dbu [$block getDbUnitsPerMicron]

# tap of each flop
set flop_tap {}
dict for {tap pins} $group_sinks {
  foreach pin $pins {
    if {[string match */CLK $pin]} {
      dict set flop_tap [string range $pin 0 end-4] $tap
    }
  }
}

# chains as stitched by the scan stage, traced from each scan input buffer
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] > 1} {
    error "scan order: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set chains {}
for {set index 0} {$index < 17} {incr index} {
  set net [$block findNet scan_in_buffered_$index]
  if {$net eq "NULL"} {
    error "scan order: no net scan_in_buffered_$index"
  }
  set chain {}
  while {[set flop [scan_successor $net]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [[$port_buffer findITerm A] getNet] ne $net} {
    error "scan order: chain $index does not end at the buffer of scan_out\[$index\]"
  }
  lappend chains [list $chain $port_buffer]
}

# the leaf that clocks a flop: a leaf buffer or a clock gate clone
proc clock_leaf {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    error "scan order: the clock of [$flop getName] has no driver"
  }
  return [[$driver getInst] getName]
}

# units
# A synchronizer's first stage keeps its second stage right behind it.
set leaf_arrival {}
proc chain_units {chain} {
  global flop_tap leaf_arrival
  set units {}
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set flop [lindex $chain $position]
    set members [list $flop]
    if {[string match *stage1_q* [$flop getName]]} {
      incr position
      lappend members [lindex $chain $position]
    }
    if {![dict exists $flop_tap [$flop getName]]} {
      error "scan order: [$flop getName] is below no tap"
    }
    set leaf [clock_leaf $flop]
    set arrival [slow_arrival "[$flop getName]/CLK"]
    if {$arrival <= 0.0} {
      error "scan order: no clock arrival at [$flop getName]/CLK"
    }
    if {![dict exists $leaf_arrival $leaf] || [dict get $leaf_arrival $leaf] < $arrival} {
      dict set leaf_arrival $leaf $arrival
    }
    lassign [$flop getLocation] x y
    lappend units [list [dict get $flop_tap [$flop getName]] $leaf $x $y $members]
  }
  return $units
}

# order of one chain
proc tap_order {units} {
  global leaf_arrival
  set xs [lsort -integer [lmap unit $units {lindex $unit 2}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set portions {}
  foreach unit $units {
    dict lappend portions [lindex $unit 0] $unit
  }
  set down {}
  set up {}
  dict for {tap members} $portions {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      set sum_x [expr {$sum_x + [lindex $unit 2]}]
      set sum_y [expr {$sum_y + [lindex $unit 3]}]
    }
    set portion [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    if {[lindex $portion 0] < $middle} {
      lappend down $portion
    } else {
      lappend up $portion
    }
  }
  set order {}
  foreach portions [list [lsort -real -decreasing -index 1 $down] [lsort -real -increasing -index 1 $up]] \
      direction {-decreasing -increasing} {
    foreach portion $portions {
      set leaves {}
      foreach unit [lindex $portion 2] {
        dict lappend leaves [lindex $unit 1] $unit
      }
      set ranked [lsort -real -decreasing -index 1 [lmap leaf [dict keys $leaves] {list $leaf [dict get $leaf_arrival $leaf]}]]
      foreach entry $ranked {
        foreach unit [lsort -integer $direction -index 3 [dict get $leaves [lindex $entry 0]]] {
          lappend order {*}[lindex $unit 4]
        }
      }
    }
  }
  return $order
}

# hops of a chain by what their two flops share
proc hop_counts {order} {
  global flop_tap
  set counts {leaf 0 tap 0 taps 0}
  set wiring 0.0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set launch [lindex $order [expr {$position - 1}]]
    set capture [lindex $order $position]
    if {[clock_leaf $launch] eq [clock_leaf $capture]} {
      dict incr counts leaf
    } elseif {[dict get $flop_tap [$launch getName]] eq [dict get $flop_tap [$capture getName]]} {
      dict incr counts tap
    } else {
      dict incr counts taps
    }
    lassign [$launch getLocation] x0 y0
    lassign [$capture getLocation] x1 y1
    set wiring [expr {$wiring + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $counts $wiring]
}

# stitching
set before {leaf 0 tap 0 taps 0}
set after {leaf 0 tap 0 taps 0}
set wiring_before 0.0
set wiring_after 0.0
set orders {}
for {set index 0} {$index < 17} {incr index} {
  lassign [lindex $chains $index] chain port_buffer
  if {$index == 16} {
    lappend orders $chain
    continue
  }
  set order [tap_order [chain_units $chain]]
  if {[lsort $order] ne [lsort $chain]} {
    error "scan order: chain $index lost or gained flops"
  }
  foreach {state flops} [list before $chain after $order] {
    lassign [hop_counts $flops] counts wiring
    dict for {kind count} $counts {
      dict incr $state $kind $count
    }
    set wiring_$state [expr {[set wiring_$state] + $wiring}]
  }
  set previous [$block findNet scan_in_buffered_$index]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    error "scan order: chain $index ends on a synchronizer's first stage"
  }
  lappend orders $order
}
puts "scan hops before: $before, [format %.0f [expr {$wiring_before / $dbu}]] um"
puts "scan hops after: $after, [format %.0f [expr {$wiring_after / $dbu}]] um"

# chain file in the scan stage's format
set chain_file [open $backend/scan_order.txt w]
for {set index 0} {$index < 17} {incr index} {
  set order [lindex $orders $index]
  set clock [expr {$index < 16 ? "core_clk" : "mgmt_clk"}]
  puts $chain_file "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $order]"
  foreach flop $order {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
}
close $chain_file
