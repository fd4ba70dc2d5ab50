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
