set build $::env(BUILD)
set backend $::env(BUILD_BACKEND)
set_thread_count $::env(NUM_CORES)
read_db $build/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of each scan flop
# The clock net is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock net [$net getName] is driven by [[$inst getMaster] getName], which is neither a gate nor a buffer"
    }
    set net [$input getNet]
  }
}

set flops {core_clk {} mgmt_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[dict size $flops] != 2} {
  error "scan flops on clocks other than core_clk and mgmt_clk: [dict keys $flops]"
}

# synchronizer pairs
# A first stage is always followed in its chain by the second stage that it drives, so that its output feeds that flop
# and nothing else, and no chain can end on it.
# Repair may put buffers and inverters between the stages, so the search walks through them.
proc flops_driven {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set gate [$load getInst]
    set master [[$gate getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $gate
      }
      continue
    }
    if {$depth == 0} continue
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[flops_driven [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set second_stage {}
foreach inst [$block getInsts] {
  if {![string match *stage1_q* [$inst getName]]} continue
  set found [flops_driven [[$inst findITerm QN] getNet] 4]
  if {[llength $found] != 1} {
    error "[$inst getName] drives [llength $found] flops, not one second stage"
  }
  dict set second_stage $inst [lindex $found 0]
}

# A unit is a flop, or a synchronizer pair, at the place of its first flop.
proc units_of {insts} {
  global second_stage
  set followers [dict values $second_stage]
  set units {}
  foreach inst $insts {
    if {$inst in $followers} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Each chain runs down the west half of its strip and back up the east half, so both ends are near the scan pins on the
# north edge. Within a half, every few flops are taken from west to east and the next few back.
proc chain_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {down up} {
    set sort_order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
    set part [lsort -integer -index 1 $sort_order $part]
    set reverse 0
    for {set start 0} {$start < [llength $part]} {incr start 4} {
      set slice [lsort -integer -index 0 [lrange $part $start [expr {$start + 3}]]]
      if {$reverse} {
        set slice [lreverse $slice]
      }
      set reverse [expr {!$reverse}]
      foreach unit $slice {
        lappend order {*}[lindex $unit 2]
      }
    }
  }
  return $order
}

# chains by strip
# The core flops are cut into 16 strips of equal count from west to east. A pair is never split.
set core_units [lsort -integer -index 0 [units_of [dict get $flops core_clk]]]
set core_total [unit_count $core_units]
set chains {}
set strip {}
set taken 0
foreach unit $core_units {
  lappend strip $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= round(double($core_total) * ([llength $chains] + 1) / 16)} {
    lappend chains [chain_order $strip]
    set strip {}
  }
}
if {[llength $strip]} {
  lappend chains [chain_order $strip]
}
lappend chains [chain_order [units_of [dict get $flops mgmt_clk]]]
if {[llength $chains] != 17} {
  error "[llength $chains] chains, not 17"
}

# constant drivers of scan_out
# The RTL ties every scan_out low through a port buffer. The buffers stay as port buffers and the tie cell goes.
set tie_cells {}
for {set index 0} {$index < 17} {incr index} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set input [$port_buffer findITerm A]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      dict set tie_cells [$iterm getInst] 1
    }
  }
  $input disconnect
  dict set output_buffers $index $port_buffer
}
foreach tie [dict keys $tie_cells] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    error "tie cell [$tie getName] still drives [$net getName]"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "removed tie cells: [dict size $tie_cells]"

# stitching
# Every scan_in gets an input buffer beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $backend/scan_chains.txt w]
for {set index 0} {$index < 17} {incr index} {
  set chain [lindex $chains $index]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$bterm getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous

  set clock [expr {$index < 16 ? "core_clk" : "mgmt_clk"}]
  puts $chain_file "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $chain]"
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  [[dict get $output_buffers $index] findITerm A] connect $previous
  if {[string match *stage1_q* [[lindex $chain end] getName]]} {
    error "chain $index ends on a synchronizer's first stage"
  }
}
close $chain_file

# chain lengths and wiring
set lengths {}
set wiring 0.0
foreach chain $chains {
  lappend lengths [llength $chain]
  for {set position 1} {$position < [llength $chain]} {incr position} {
    lassign [[lindex $chain [expr {$position - 1}]] getLocation] x0 y0
    lassign [[lindex $chain $position] getLocation] x1 y1
    set wiring [expr {$wiring + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
}
puts "chain lengths: $lengths"
puts [format "flop-to-flop scan wiring: %.0f um" $wiring]

detailed_placement
check_placement -verbose
write_db $backend/scan.odb
