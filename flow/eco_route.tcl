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

# touched nets
# A net loses its wires when a pin on it belongs to a new or resized cell, or to an unchanged cell that abuts one,
# whose pin access the new neighbour can change. Every other net keeps its wires and the router's patches on them.
proc eco_index_rows {block} {
  global eco_rows eco_touching
  set eco_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    dict lappend eco_rows [[$inst getBBox] yMin] $inst
  }
  set eco_touching [expr {[$block getDbUnitsPerMicron] / 10}]
}
proc neighbour_nets {inst} {
  global eco_rows eco_touching
  set box [$inst getBBox]
  set cells [list $inst]
  if {[dict exists $eco_rows [$box yMin]]} {
    foreach other [dict get $eco_rows [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $eco_touching && [$other_box xMin] <= [$box xMax] + $eco_touching} {
        lappend cells $other
      }
    }
  }
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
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

# detailed route
# The router stops (DRT-1231) when a pin has lost its access next to a new cell, which an incremental route meets.
# The nets of that pin's cell and of the cells abutting it lose their wires as well, since their wires can block the
# access, and the route runs again, up to three times. The router prints its marker count after each pass.
proc eco_route_pass {drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1}]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set nets {}
  foreach line [split $route_log \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      set iterm [[ord::get_db_block] findITerm $pin_name]
      if {$iterm ne "NULL"} {
        lappend nets {*}[neighbour_nets [$iterm getInst]]
      }
    }
  }
  if {$nets eq {}} {
    return stopped
  }
  return [lsort -unique $nets]
}

# The stage fails, with the database written to failed_db, when the route stops on pin access, leaves a marker or
# leaves a net of two or more pins without wires.
proc eco_detailed_route {block drc_report failed_db} {
  set blocked {}
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set blocked [eco_route_pass $drc_report]
    if {$blocked eq {} || $blocked eq "stopped"} break
    puts "nets around pins without access rerouted: [unroute $blocked] of [llength $blocked]"
  }
  if {$blocked ne {}} {
    puts "detailed route stopped on pin access: [llength $blocked] nets"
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
