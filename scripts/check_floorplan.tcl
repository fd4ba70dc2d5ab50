set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![info exists ::env(START_DB)] || ![info exists ::env(PLACED_DB)]} {
  puts "FAIL START_DB and PLACED_DB must name the floorplan and the placed database"
  exit 1
}

# utilization at the start
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - 46.0) > 0.5} {
  fail [format "utilization at the start is %.2f%%, not 46%%" $utilization]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {abs($die_width / $die_height - 1.25) > 0.01} {
  fail [format "outline is %.3f x %.3f um, not 1.25:1" $die_width $die_height]
}

# macros
set west {}
set east {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set x_low [expr {double([$box xMin]) / $dbu}]
  set x_high [expr {double([$box xMax]) / $dbu}]
  set y_low [expr {double([$box yMin]) / $dbu}]
  set y_high [expr {double([$box yMax]) / $dbu}]
  lappend macro_boxes [list $inst $x_low $y_low $x_high $y_high]
  if {min($x_low, $y_low, $die_width - $x_high, $die_height - $y_high) < 6.0} {
    fail "[$inst getName] is closer than 6 um to the die edge"
  }
  if {$x_low + $x_high < $die_width} {
    set expected MY
    dict set west $inst [list [$master getName] $x_low $x_high]
  } else {
    set expected R0
    dict set east $inst [list [$master getName] $x_low $x_high]
  }
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient], not $expected"
  }
}
if {[llength $macro_boxes] != 20} {
  fail "[llength $macro_boxes] macros, not 20"
}

# column order and pin channels
# Distance from the spine decides the order: host banks nearest, flow strips outermost.
proc spine_distance {side spine_edge} {
  global die_width
  return [expr {$side eq "west" ? $die_width / 2 - $spine_edge : $spine_edge - $die_width / 2}]
}
set spine_low 0.0
set spine_high $die_width
foreach side {west east} {
  set nearest_flow 1e9
  set farthest_host 0.0
  set edges {}
  dict for {inst record} [set $side] {
    lassign $record master x_low x_high
    set near [spine_distance $side [expr {$side eq "west" ? $x_high : $x_low}]]
    set far [spine_distance $side [expr {$side eq "west" ? $x_low : $x_high}]]
    if {$master eq "fakeram7_2048x39"} { set nearest_flow [expr {min($nearest_flow, $near)}] }
    if {$master eq "fakeram7_256x256"} { set farthest_host [expr {max($farthest_host, $near)}] }
    lappend edges [list $near $far]
  }
  if {$nearest_flow <= $farthest_host} {
    fail "$side half: a flow strip is not outside every host bank"
  }
  set spine_edges [lsort -unique -real [lmap edge $edges {lindex $edge 0}]]
  set gap [lindex $spine_edges 0]
  if {$gap < 12.0} {
    fail [format "$side half: pin channel of %.2f um next to the spine" $gap]
  }
  foreach edge $edges {
    lassign $edge near far
    foreach other $spine_edges {
      if {$other > $far - 0.01 && $other - $far < 12.0 - 0.01} {
        fail [format "$side half: pin channel of %.2f um at %.2f um from the spine" [expr {$other - $far}] $far]
      }
    }
  }
  if {$side eq "west"} {
    set spine_low [expr {$die_width / 2 - $gap}]
  } else {
    set spine_high [expr {$die_width / 2 + $gap}]
  }
}

# keep-outs
# Rows stop 2 um short of each macro, so no standard cell is placed in its halo.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach record $macro_boxes {
    lassign $record inst x_low y_low x_high y_high
    if {[$box xMin] < ($x_high + 1.99) * $dbu && [$box xMax] > ($x_low - 1.99) * $dbu &&
        [$box yMin] < ($y_high + 1.99) * $dbu && [$box yMax] > ($y_low - 1.99) * $dbu} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# pin edges
set middle_low [expr {$die_height / 4.0}]
set middle_high [expr {3.0 * $die_height / 4.0}]
set pin_rules {
  desc_*    {x_min 0 middle 1}
  verdict_* {x_max 0 middle 1}
  lease_*   {y_min 0 spine 1}
  ctl_*     {y_min 0 spine 1}
  mgmt_*    {y_min 0 spine 1}
  scan_*    {y_max 0 spine 1}
  core_*    {y_max 0 corner 1}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach {pattern candidate} $pin_rules {
    if {[string match $pattern $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name belongs to no group"
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set placed 1
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name is above M7"
      }
      set edge [lindex $rule 0]
      set on_edge [switch $edge {
        x_min { expr {[$shape xMin] == [$die xMin]} }
        x_max { expr {[$shape xMax] == [$die xMax]} }
        y_min { expr {[$shape yMin] == [$die yMin]} }
        y_max { expr {[$shape yMax] == [$die yMax]} }
      }]
      if {!$on_edge} {
        fail [format "pin %s at (%.2f, %.2f) is not on its edge" $name $x $y]
      } elseif {[dict exists $rule middle] && ($y < $middle_low || $y > $middle_high)} {
        fail [format "pin %s at y %.2f is outside the middle band" $name $y]
      } elseif {[dict exists $rule spine] && ($x < $spine_low || $x > $spine_high)} {
        fail [format "pin %s at x %.2f is not under the spine" $name $x]
      } elseif {[dict exists $rule corner] && $x > 20.0} {
        fail [format "pin %s at x %.2f is more than 20 um from the northwest corner" $name $x]
      }
    }
  }
  if {!$placed} {
    fail "pin $name is not placed"
  }
}

# routing layers
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level || [$block getMaxRoutingLayer] < 1} {
  fail "signal routing reaches above M7 (level [$block getMaxRoutingLayer])"
}

# scan flops
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} { incr scan }
  if {[string match DFF* $master_name]} { incr plain }
}
if {$scan == 0 || $plain > 0} {
  fail "$scan scan flops and $plain plain flops"
}

puts [format "utilization %.2f%%, %d macros, %d scan flops, signal layers M%d-M%d" \
  $utilization [llength $macro_boxes] $scan [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
if {$failures} {
  puts "floorplan check failed: $failures"
  exit 1
}
puts "floorplan check passed"
