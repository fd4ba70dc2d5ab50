proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "no input file $path"
  }
  return $path
}

foreach name {BUILD_BACKEND OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set db_file [input_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$backend/eco.odb"}]]
set spef_file [input_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$backend/final_slow.spef"}]]

# routed database at SS
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [input_file [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]]
  }
  read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty [input_file $platform/lib/NLDM/$master.lib]
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin $name"
  }
  return $pin
}

proc slack_of {path} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "unparsed slack '$slack'"
  }
  return $slack
}

# late arrival of the active clock edge at a register's clock pin, in ps
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ \S+ \^ \(clock prop} [$path tag]]} continue
    set time [expr {1e12 * [$path arrival]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $latest
}

# leaf and tap above a register: the driver of its clock net, and the first tap buffer or the root of the
# mgmt_clk tree above that
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no clock net"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    fail "clock net of [$inst getName] has no driver"
  }
  set leaf [$driver getInst]
  set above $leaf
  while 1 {
    if {[string match clkbuf_tap_* [$above getName]]} {
      return [list [$leaf getName] [$above getName]]
    }
    set input [expr {[string match ICG* [[$above getMaster] getName]] ? "CLK" : "A"}]
    set net [[$above findITerm $input] getNet]
    set next [$net getFirstOutput]
    if {$next eq "NULL" || $next eq ""} {
      return [list [$leaf getName] "[$above getName] (root)"]
    }
    set above [$next getInst]
  }
}

# routed length of a net in database units, from its wire's points
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  $decoder -delete
  return $total
}

# cells and routed wire along a path from a port to a register or back
proc path_cells {path} {
  set cells {}
  set buffers 0
  set wire 0
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      set net [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getNet]
    } else {
      set net [$db_pin getNet]
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isSequential] && [lsearch -exact $cells [$inst getName]] < 0} {
        lappend cells [$inst getName]
        if {[string match BUF* $master]} {
          incr buffers
        }
      }
    }
    if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
      incr wire [routed_length $net]
    }
  }
  return [list [llength $cells] $buffers [um $wire]]
}

proc stats {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $sorted end]]
}

# bank rows
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  fail "no fakeram macro in the database"
}
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2}]

# where a point lies against the banks of its half, as bank, gap (with the gap's bounds and the span of its banks),
# channel between two columns, spine or edge
proc bank_place {x y} {
  global macros die_center_x
  set east [expr {$x > $die_center_x}]
  set side {}
  foreach macro $macros {
    lassign $macro x_min y_min x_max y_max
    if {($x_min > $die_center_x) == $east} {
      lappend side $macro
    }
  }
  set inner [tcl::mathfunc::min {*}[lmap macro $side {expr {$east ? [lindex $macro 0] : -[lindex $macro 2]}}]]
  set outer [tcl::mathfunc::max {*}[lmap macro $side {expr {$east ? [lindex $macro 2] : -[lindex $macro 0]}}]]
  set along [expr {$east ? $x : -$x}]
  if {$along < $inner} {
    return [list spine]
  }
  if {$along > $outer} {
    return [list edge]
  }
  set below ""
  set above ""
  set column 0
  foreach macro $side {
    lassign $macro x_min y_min x_max y_max
    if {$x < $x_min || $x > $x_max} continue
    set column 1
    if {$y >= $y_min && $y <= $y_max} {
      return [list bank [lindex $macro 4]]
    }
    if {$y_max < $y && ($below eq "" || $y_max > $below)} {
      set below $y_max
    }
    if {$y_min > $y && ($above eq "" || $y_min < $above)} {
      set above $y_min
    }
  }
  if {!$column} {
    return [list channel]
  }
  if {$below eq "" || $above eq ""} {
    return [list edge]
  }
  # the gap runs over every bank whose edge bounds it
  set gap_min ""
  set gap_max ""
  foreach macro $side {
    lassign $macro x_min y_min x_max y_max
    if {$y_max == $below || $y_min == $above} {
      set gap_min [expr {$gap_min eq "" ? $x_min : min($gap_min, $x_min)}]
      set gap_max [expr {$gap_max eq "" ? $x_max : max($gap_max, $x_max)}]
    }
  }
  return [list gap $below $above $gap_min $gap_max]
}

# port groups
set groups {
  desc_in {input {desc_valid desc_data[*]}}
  desc_ready {output {desc_ready}}
  lease_in {input {lease_valid lease_data[*]}}
  lease_ready {output {lease_ready}}
  verdict_out {output {verdict_valid verdict_data[*]}}
  verdict_ready {input {verdict_ready}}
  ctl_in {input {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}}
  ctl_out {output {ctl_ack ctl_rdata[*]}}
}
set search_limit 50000

set details {}
set others {}
dict for {group entry} $groups {
  lassign $entry direction patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "no port matches $patterns"
  }
  set links {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      fail "no pin $port_name in the database"
    }
    lassign [center [$bterm getBBox]] pin_x pin_y
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count $search_limit -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count $search_limit \
        -unique_paths_to_endpoint]
    }
    # Path ends last only until the next search, so each is read out before the searches of the other side.
    set found {}
    foreach path $paths {
      set far [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set far_pin [sta::sta_to_db_pin $far]
      if {$far_pin eq "NULL" || $far_pin eq ""} continue
      set inst [$far_pin getInst]
      set far_name [get_full_name $far]
      set reg_name [string range $far_name 0 [expr {[string last / $far_name] - 1}]]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
        dict set others $group $reg_name $master
        continue
      }
      if {![[$inst getMaster] isSequential] || [dict exists $found $reg_name]} continue
      dict set found $reg_name [list $inst [slack_of $path] {*}[path_cells $path]]
    }
    dict for {reg_name entry} $found {
      lassign $entry inst slack cells buffers wire
      lassign [center [$inst getBBox]] reg_x reg_y
      set distance [um [expr {abs($reg_x - $pin_x) + abs($reg_y - $pin_y)}]]
      if {$direction eq "input"} {
        set inner [find_timing_paths -from [find_pin $reg_name/CLK] -path_delay max -group_path_count 1]
      } else {
        set inner [find_timing_paths -to [find_pin $reg_name/D] -path_delay max -group_path_count 1]
      }
      if {[llength $inner] == 0} {
        fail "no internal path at $reg_name"
      }
      set inner_slack [tcl::mathfunc::min {*}[lmap path $inner {slack_of $path}]]
      lassign [clock_source $inst] leaf tap
      set arrival [clock_arrival [find_pin $reg_name/CLK]]
      lappend links [dict create port $port_name register $reg_name x [um $reg_x] y [um $reg_y] distance $distance \
        cells $cells buffers $buffers wire $wire slack $slack inner $inner_slack leaf $leaf tap $tap arrival $arrival]
    }
  }
  if {[llength $links] == 0} {
    fail "no register on the ports of $group"
  }
  dict set details $group $links
}

# group table
set out [open $::env(OUT) w]
puts $out "Port registers of sav at SS in func mode, [file tail $db_file] with [file tail $spef_file]"
puts $out ""
puts $out [format "%-13s %-3s %5s %4s  %-20s  %-7s  %-7s  %-11s  %7s %7s  %-15s  %s" group dir ports regs \
  "distance um" buffers cells "wire um" "port" "reg" "clock ps" "taps (leaves)"]
puts $out [format "%-13s %-3s %5s %4s  %-20s  %-7s  %-7s  %-11s  %7s %7s  %-15s  %s" "" "" "" "" \
  "min / mean / max" "min/max" "min/max" "mean / max" "slack" "slack" "min to max" ""]
dict for {group links} $details {
  set direction [lindex [dict get $groups $group] 0]
  set ports [llength [lsort -unique [lmap link $links {dict get $link port}]]]
  set registers [lsort -unique [lmap link $links {dict get $link register}]]
  lassign [stats [lmap link $links {dict get $link distance}]] low mean high
  lassign [stats [lmap link $links {dict get $link buffers}]] buffer_low buffer_mean buffer_high
  lassign [stats [lmap link $links {dict get $link cells}]] cell_low cell_mean cell_high
  lassign [stats [lmap link $links {dict get $link wire}]] wire_low wire_mean wire_high
  lassign [stats [lmap link $links {dict get $link arrival}]] arrival_low arrival_mean arrival_high
  set taps {}
  foreach link $links {
    dict set taps [dict get $link tap] [dict get $link leaf] 1
  }
  set tap_text [join [lmap {tap leaves} $taps {format "%s (%d)" [string map {clkbuf_tap_ tap_} $tap] [dict size $leaves]}] ", "]
  puts $out [format "%-13s %-3s %5d %4d  %6.1f %6.1f %6.1f  %3.0f/%-3.0f  %3.0f/%-3.0f  %5.1f/%-5.1f  %7.1f %7.1f  %6.1f to %-6.1f  %s" \
    $group [expr {$direction eq "input" ? "in" : "out"}] $ports [llength $registers] $low $mean $high \
    $buffer_low $buffer_high $cell_low $cell_high $wire_mean $wire_high \
    [tcl::mathfunc::min {*}[lmap link $links {dict get $link slack}]] \
    [tcl::mathfunc::min {*}[lmap link $links {dict get $link inner}]] $arrival_low $arrival_high $tap_text]
}
puts $out ""
puts $out "Distance is Manhattan from the pin centre to the register's centre. Cells and buffers are those on the worst"
puts $out "path between pin and register, and wire is the routed length of the nets along it. The port slack is the"
puts $out "worst setup slack of the port paths, and the register slack that of the register's other side: paths out of"
puts $out "an input register, paths into the D pin of an output register."
dict for {group cells} $others {
  set masters {}
  dict for {name master} $cells {
    dict incr masters $master
  }
  puts $out "The $group ports also reach [join [lmap {master count} $masters {format "%d %s" $count $master}] {, }], left out above."
}

# verdict registers against the east edge
set verdict [dict get $details verdict_out]
set x_min [tcl::mathfunc::min {*}[lmap link $verdict {dict get $link x}]]
set x_max [tcl::mathfunc::max {*}[lmap link $verdict {dict get $link x}]]
set y_min [tcl::mathfunc::min {*}[lmap link $verdict {dict get $link y}]]
set y_max [tcl::mathfunc::max {*}[lmap link $verdict {dict get $link y}]]
set places {}
foreach link $verdict {
  set place [bank_place [expr {[dict get $link x] * $dbu}] [expr {[dict get $link y] * $dbu}]]
  dict incr places [lindex $place 0]
  if {[lindex $place 0] eq "gap"} {
    set gap $place
  }
}
puts $out ""
puts $out [format "Verdict output registers: centres within x %.2f to %.2f um and y %.2f to %.2f um, %.2f to %.2f um west of the east die edge at %.2f um" \
  $x_min $x_max $y_min $y_max [expr {[um [$die xMax]] - $x_max}] [expr {[um [$die xMax]] - $x_min}] [um [$die xMax]]]
set verdict_pins [lmap port [get_ports {verdict_valid verdict_data[*]}] {lindex [center [[$block findBTerm [get_full_name $port]] getBBox]] 1}]
puts $out [format "Verdict pins on the east edge at y %.2f to %.2f um" [um [tcl::mathfunc::min {*}$verdict_pins]] [um [tcl::mathfunc::max {*}$verdict_pins]]]
puts $out "Against the banks: [join [lmap {place count} $places {format "%s %d" $place $count}] {, }]"
lassign [bank_place [expr {($x_min + $x_max) / 2 * $dbu}] [expr {($y_min + $y_max) / 2 * $dbu}]] kind below above gap_min gap_max
if {$kind eq "gap"} {
  puts $out [format "The middle of the box lies in the row gap from y %.2f to %.2f um, which runs from x %.2f to %.2f um; the box ends %.2f um short of its east end" \
    [um $below] [um $above] [um $gap_min] [um $gap_max] [expr {[um $gap_max] - $x_max}]]
} else {
  puts $out "The middle of the box lies in the $kind, not in a row gap"
}
set east_macros [lmap macro $macros {expr {[lindex $macro 0] > $die_center_x ? [lindex $macro 0] : [continue]}}]
set east_banks [tcl::mathfunc::min {*}$east_macros]
puts $out [format "The east bank columns start at x %.2f um, %.2f um east of the box" [um $east_banks] [expr {[um $east_banks] - $x_max}]]
set pin_y [expr {([tcl::mathfunc::min {*}$verdict_pins] + [tcl::mathfunc::max {*}$verdict_pins]) / 2}]
lassign [bank_place [expr {$east_banks + $dbu}] $pin_y] kind below above gap_min gap_max
if {$kind eq "gap"} {
  puts $out [format "The verdict pins face the row gap from y %.2f to %.2f um, which runs from x %.2f to %.2f um" \
    [um $below] [um $above] [um $gap_min] [um $gap_max]]
  set outside [expr {max(0.0, [um $below] - $y_min, $y_max - [um $above])}]
  puts $out [format "The registers' y range keeps to that band within %.2f um, and the box ends %.2f um west of the gap's west end" \
    $outside [expr {[um $gap_min] - $x_max}]]
} else {
  puts $out "The verdict pins face no row gap of the east banks ($kind)"
}

# registers
puts $out ""
puts $out [format "%-14s %-18s %-48s %8s %8s %8s %5s %5s %7s %8s %8s %7s  %-16s %s" group port register x_um y_um \
  distance cells bufs wire_um port_ps reg_ps clock_ps tap leaf]
dict for {group links} $details {
  foreach link [lsort -dictionary -index 1 $links] {
    puts $out [format "%-14s %-18s %-48s %8.2f %8.2f %8.1f %5d %5d %7.1f %8.1f %8.1f %7.1f  %-16s %s" $group \
      [dict get $link port] [dict get $link register] [dict get $link x] [dict get $link y] [dict get $link distance] \
      [dict get $link cells] [dict get $link buffers] [dict get $link wire] [dict get $link slack] [dict get $link inner] \
      [dict get $link arrival] [dict get $link tap] [dict get $link leaf]]
  }
}
close $out
puts "wrote $::env(OUT)"
