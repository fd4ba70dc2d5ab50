set backend $::env(BUILD_BACKEND)
set_thread_count $::env(NUM_CORES)
read_db $backend/route.odb
set block [ord::get_db_block]

set marker_file [open $backend/route_drc_first.rpt]
set violations [regexp -all -line {^violation type:} [read $marker_file]]
close $marker_file
puts "detailed route violations: $violations"
file copy -force $backend/route_drc_first.rpt $backend/route_drc.rpt

# markers against the grid
# The router can keep an access via within spacing of the landing of a grid stack to its last pass, and a route of
# that net alone puts the via back in the same place. In run clock-06 this was net7131 on a flop's scan enable strap,
# 14 nm above the M3 landing of a VSS stack. The grid shapes of the remaining markers get keep-outs widened by the
# layer's spacing, the signal nets of those markers are routed again, and the keep-outs are removed. This runs in a
# session of its own: run as a second route in the routing session, it put the via back and left two markers
# (run signoff-12), and from the saved database it cleared the marker.
if {$violations > 0} {
  set marker_nets {}
  set keepouts {}
  set marker_file [open $backend/route_drc_first.rpt]
  foreach line [split [read $marker_file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set supplies {}
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name] || [set net [$block findNet $name]] eq "NULL"} continue
        if {[$net isSpecial]} {
          lappend supplies $net
        } elseif {[$net getWire] ne "NULL"} {
          dict set marker_nets $name $net
        }
      }
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 name]} {
      set layer [[[ord::get_db] getTech] findLayer $name]
      set dbu [[ord::get_db] getDbuPerMicron]
      set spacing [$layer getSpacing]
      set marker [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      foreach net $supplies {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia]} {
              set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
              if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
            } elseif {[$box getTechLayer] ne $layer} {
              continue
            }
            if {[$box xMin] > [lindex $marker 2] || [$box xMax] < [lindex $marker 0] ||
                [$box yMin] > [lindex $marker 3] || [$box yMax] < [lindex $marker 1]} continue
            lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $spacing}] \
              [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
          }
        }
      }
    }
  }
  close $marker_file
  foreach net [dict values $marker_nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "grid keep-outs: [llength $keepouts], nets of markers routed again: [dict keys $marker_nets]"
  detailed_route -output_drc $backend/route_drc.rpt -verbose 1
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  set violations [detailed_route_num_drvs]
  puts "detailed route violations after the second route: $violations"
}

# trunk layers after routing
# Every trunk, branch, splitter and feed net is listed in trunk_layers.txt with its wire length on each layer, and the
# share of all their wire on M6 and M7 closes the file, so that the layer range can be seen to hold after detailed
# routing.
set trunk_report [open $backend/trunk_layers.txt w]
set trunk_nets 0
set unrouted 0
set total_length 0
set upper_length 0
foreach net [$block getNets] {
  if {![regexp {^clknet_(trunk|branch|split|feed)_} [$net getName]]} continue
  incr trunk_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $trunk_report "trunk net [$net getName] has no wires"
    incr unrouted
    continue
  }
  # a path goes on from its via on the via's other layer, so a via does not start the wire afresh
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  dict for {layer length} $lengths {
    incr total_length $length
    if {$layer in {M6 M7}} {
      incr upper_length $length
    }
  }
  puts $trunk_report "trunk net [$net getName]: [join [lmap {layer length} $lengths {format %s:%.1f $layer [expr {$length / 1000.0}]}]] um"
}
puts $trunk_report "trunk nets: $trunk_nets, without wires: $unrouted"
puts $trunk_report [format "wire on M6 and M7: %.1f of %.1f um" [expr {$upper_length / 1000.0}] [expr {$total_length / 1000.0}]]
close $trunk_report

# antennas
# The kit's LEF has no antenna rules and no diode cell, so a violation stops the stage for an ECO instead of a repair here.
set antenna_violations [check_antennas -report_file $backend/route_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  exit 1
}

# fill
# Plain fillers only, because decap cells placed after routing can break M1 spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $backend/final.odb
write_def $backend/final.def
