# usage: LAYERS_DB=.../route.odb LAYERS_NETS="net pattern ..." openroad -exit scripts/net_layers.tcl
# scripts/wire_probe.tcl sources it for its procs.

# wire length by layer and via count
# A via sits at the last point of its path, and the path goes on from there on the via's other layer, so a via must
# not start the wire afresh. Extraction reorders each net's wire into long paths with the vias inside them.
proc wire_layers {wire} {
  set lengths {}
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        dict incr lengths [[$decoder getLayer] getName] [expr {abs([lindex $point 0] - [lindex $previous 0]) +
          abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      incr vias
    }
  }
  return [list $lengths $vias]
}

# driver to farthest load, in dbu
proc pin_distance {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {[$iterm isOutputSignal]} {
      lappend drivers [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $point
    } else {
      lappend loads $point
    }
  }
  set distance 0
  foreach driver $drivers {
    foreach load $loads {
      set distance [expr {max($distance, abs([lindex $load 0] - [lindex $driver 0]) +
        abs([lindex $load 1] - [lindex $driver 1]))}]
    }
  }
  return $distance
}

# report line and check
# A net fails without a wire or with less decoded wire than half the distance between its pins.
proc net_layer_line {net} {
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set distance [pin_distance $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0 [format "  %s rule %s pins %.1f um no wire  FAIL" [$net getName] $rule_name \
      [expr {$distance / double($dbu)}]]]
  }
  lassign [wire_layers $wire] lengths vias
  set total 0
  set layers {}
  foreach layer [[[$net getBlock] getTech] getLayers] {
    if {[dict exists $lengths [$layer getName]]} {
      set length [dict get $lengths [$layer getName]]
      incr total $length
      lappend layers [format %s:%.1f [$layer getName] [expr {$length / double($dbu)}]]
    }
  }
  set passed [expr {2 * $total >= $distance}]
  set line [format "  %s rule %s pins %.1f um wire %.1f um %s um vias %d" [$net getName] $rule_name \
    [expr {$distance / double($dbu)}] [expr {$total / double($dbu)}] [join $layers] $vias]
  if {!$passed} {
    append line "  FAIL under half the pin distance"
  }
  return [list $passed $line]
}

# nets named on the command line
if {[info exists ::env(LAYERS_DB)]} {
  read_db $::env(LAYERS_DB)
  set block [ord::get_db_block]
  set failed 0
  foreach pattern $::env(LAYERS_NETS) {
    if {[$block findNet $pattern] ne "NULL"} {
      set nets [list $pattern]
    } else {
      set nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] $pattern]
    }
    if {[llength $nets] == 0} {
      puts "FAIL no net $pattern"
      set failed 1
    }
    foreach name $nets {
      lassign [net_layer_line [$block findNet $name]] passed line
      puts $line
      if {!$passed} {
        set failed 1
      }
    }
  }
  if {$failed} {
    puts "FAIL net wire"
    exit 1
  }
}
