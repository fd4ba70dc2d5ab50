# Legalizing and rerouting after a repair on a routed database, shared by the ECO stage's repair (flow/eco.tcl) and
# its hold pass (flow/hold.tcl).

source flow/unrouted_nets.tcl

# master of every cell before a repair
proc eco_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# pins of every signal net before a repair
proc eco_connections {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [eco_net_pins $net]
  }
  return $connections
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# legalize new and resized cells
# Unchanged cells are locked while the new and resized ones are legalized, so that only those move. Returns the new
# and resized cells.
proc eco_legalize {block old_masters} {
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
  return $changed
}

# changed nets
# A net is changed when it is new, when its pins differ from before the repair, or when it reaches a new or resized
# cell. Every other net keeps its wires and the router's patches on them, the clock nets among them.
proc eco_changed_nets {block old_connections changed} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $old_connections $name] || [dict get $old_connections $name] ne [eco_net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc unroute {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# kept wires that meet a pin away from its access points
# The router can leave a net's wire as two paths that meet at the edge of one of its routing windows, on a pin whose
# access points all lie on the other side of that edge. An incremental route that rips the net up in the window beyond
# the edge then finds that pin without an access point and stops with DRT-1231. In runs clock-05 and clock-06 this
# was the M2 strap of a flop's scan input, which reaches 2 nm past the window edge at x = 188.670 um. Window edges lie
# on gcell lines, so a wire point on a pin in a gcell that holds none of the pin's access points marks such a net.
# These nets lose their wires with the changed ones, so that the router connects them at an access point again.
proc off_access_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [list [lindex $grid_x 0] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}] \
    [lindex $grid_y 0] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]]

  # access points of every cell pin in all its patterns, from the cell's lower left corner
  set access {}
  foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin eq "NULL"} continue
    dict lappend access "[[$mpin getMaster] getName]/[[$mpin getMTerm] getName]" \
      [concat [lrange [$point getPoint] 0 1] [[$point getLayer] getName]]
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin_cells [gcells $gcell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {[llength $pin_cells] < 2} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      set origin [$inst getBBox]
      set point_cells {}
      set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      foreach point [expr {[dict exists $access $key] ? [dict get $access $key] : {}}] {
        lassign $point x y layer
        set x [expr {$x + [$origin xMin]}]
        set y [expr {$y + [$origin yMin]}]
        if {![overlaps_any $shapes $layer [list $x $y $x $y]]} continue
        lappend point_cells {*}[gcells $gcell [list $x $y $x $y]]
      }
      if {[llength [lmap cell $pin_cells {expr {$cell in $point_cells ? [continue] : $cell}}]] == 0} continue
      lappend pins [list $shapes $point_cells]
    }
    if {[llength $pins] == 0} continue

    set wire_points [wire_points [$net getWire]]
    foreach pin $pins {
      lassign $pin shapes point_cells
      set stranded 0
      foreach point $wire_points {
        lassign $point layer x y
        if {[overlaps_any $shapes $layer [list $x $y $x $y]] && [gcells $gcell [list $x $y $x $y]] ni $point_cells} {
          set stranded 1
          break
        }
      }
      if {$stranded} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# gcells that a rectangle touches, as column,row
proc gcells {gcell rect} {
  lassign $gcell x_origin x_step y_origin y_step
  lassign $rect x_low y_low x_high y_high
  set cells {}
  for {set column [expr {($x_low - $x_origin) / $x_step}]} {$column <= ($x_high - $x_origin) / $x_step} {incr column} {
    for {set row [expr {($y_low - $y_origin) / $y_step}]} {$row <= ($y_high - $y_origin) / $y_step} {incr row} {
      lappend cells $column,$row
    }
  }
  return $cells
}

proc rect_overlap {a b} {
  set x_low [expr {max([lindex $a 0], [lindex $b 0])}]
  set y_low [expr {max([lindex $a 1], [lindex $b 1])}]
  set x_high [expr {min([lindex $a 2], [lindex $b 2])}]
  set y_high [expr {min([lindex $a 3], [lindex $b 3])}]
  if {$x_low > $x_high || $y_low > $y_high} {
    return {}
  }
  return [list $x_low $y_low $x_high $y_high]
}

# whether any of the rectangles on a layer (layer x_low y_low x_high y_high) and a rectangle overlap
proc overlaps_any {rects layer rect} {
  foreach other $rects {
    if {[lindex $other 0] eq $layer && [rect_overlap [lrange $other 1 end] $rect] ne ""} {
      return 1
    }
  }
  return 0
}

# points of a wire's paths and vias, as layer x y
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set previous [lrange [$decoder getPoint] 0 1]
      lappend points [list [[$decoder getLayer] getName] {*}$previous]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend points [list [[$via getBottomLayer] getName] {*}$previous] [list [[$via getTopLayer] getName] {*}$previous]
    }
  }
  return $points
}

proc clock_net_count {nets} {
  set count 0
  foreach net $nets {
    incr count [expr {[$net getSigType] eq "CLOCK"}]
  }
  return $count
}

# shapes of every clock net's wire, to show which ones the router took up
proc wire_shapes {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend items "[[$decoder getLayer] getName] [$decoder getPoint]"
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend items [[$decoder getVia] getName]
    }
  }
  return [lsort $items]
}
proc clock_wires {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    dict set shapes [$net getName] [wire_shapes [$net getWire]]
  }
  return $shapes
}

# Returns the clock nets of old_shapes, apart from those in skipped, whose wire has changed or gone.
proc clock_wires_changed {block old_shapes skipped} {
  set moved {}
  dict for {name shapes} $old_shapes {
    if {[dict exists $skipped $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
      lappend moved $name
    }
  }
  return $moved
}

# detailed route
# The router's markers after each pass are printed on one line when the route ends. It stops with DRT-1231 when it
# rips up an unchanged net whose pin has no access point; the nets of those pins then lose their wires, and the route
# runs again, twice at most.
proc eco_route_pass {drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1}]
  set route_log [utl::teeStringEnd]
  set markers {}
  foreach line [split $route_log \n] {
    if {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
      lappend markers $count
    }
  }
  puts "markers after each pass: [join $markers {, }]"
  if {!$failed} {
    return {}
  }
  set nets {}
  foreach line [split $route_log \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      set iterm [[ord::get_db_block] findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {$nets eq {}} {
    return stopped
  }
  return [lsort -unique $nets]
}

# The stage fails, with the database written to failed_db, when the route stops on pin access a third time, leaves a
# marker or leaves a net of two or more pins without wires.
proc eco_detailed_route {block drc_report failed_db} {
  set blocked {}
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set blocked [eco_route_pass $drc_report]
    if {$blocked eq {} || $blocked eq "stopped"} break
    puts "nets of pins without access rerouted: [unroute $blocked] of [llength $blocked],\
      clock nets [clock_net_count $blocked]"
  }
  if {$blocked ne {}} {
    puts "detailed route stopped: $blocked"
    write_db $failed_db
    exit 1
  }
  set markers [detailed_route_num_drvs]
  puts "detailed route violations: $markers"
  set unrouted [unrouted_nets $block]
  puts "nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
  if {[llength $unrouted] || $markers > 0} {
    write_db $failed_db
    exit 1
  }
}

# Every supply pin is tied to its net. global_connect skips dont-touch instances (ODB-0383), which the tree's buffers
# and delay stages are from the tree stage on, so they are freed for it and held again; without this, sign-off's grid
# check found 878 supply pins on no net in route-04's ECO database (run clock-04).
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "supply pins connected, [llength $held] dont-touch instances among them"
}
