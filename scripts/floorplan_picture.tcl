proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(DB)] || ![info exists ::env(OUT)]} {
  fail "DB and OUT must name the grid database and the shapes file"
}
file delete $::env(OUT)
if {![file readable $::env(DB)]} {
  fail "cannot read $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set shapes {}

proc microns {args} {
  global dbu
  set values {}
  foreach value $args {
    lappend values [format %.3f [expr {double($value) / $dbu}]]
  }
  return [join $values]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline
lappend shapes "die [microns {*}[corners $die]]"
lappend shapes "core [microns {*}[corners $core]]"
lassign [corners $core] core_left core_bottom core_right core_top

# macros
# Banks take the names of the floorplan (fm, hb, rb and the generate index), and any other macro keeps its instance name.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set instance [string map {\\ {}} [$inst getName]]
  set name $instance
  if {[regexp {^g_(flow|host|range)\[(\d+)\]} $instance -> table index]} {
    set name [dict get {flow fm host hb range rb} $table]$index
  }
  lappend macros [list $name [[$inst getMaster] getName] [corners [$inst getBBox]] $instance]
}
if {[llength $macros] == 0} {
  fail "no macros in $::env(DB)"
}
foreach macro [lsort -index 0 $macros] {
  lassign $macro name master box instance
  lappend shapes "macro $name $master [microns {*}$box] $instance"
}

# row keep-outs
# The keep-out reaches from the macro to the nearest row on each side, or to the core edge where no row is left.
set rows {}
foreach row [$block getRows] {
  lappend rows [corners [$row getBBox]]
}
if {[llength $rows] == 0} {
  fail "no rows in $::env(DB)"
}
foreach macro $macros {
  lassign $macro name master box
  lassign $box left bottom right top
  lassign [list $core_left $core_bottom $core_right $core_top] reach_left reach_bottom reach_right reach_top
  foreach row $rows {
    lassign $row row_left row_bottom row_right row_top
    if {$row_top > $bottom && $row_bottom < $top} {
      if {$row_right <= $left && $row_right > $reach_left} {
        set reach_left $row_right
      }
      if {$row_left >= $right && $row_left < $reach_right} {
        set reach_right $row_left
      }
    }
    if {$row_right > $left && $row_left < $right} {
      if {$row_top <= $bottom && $row_top > $reach_bottom} {
        set reach_bottom $row_top
      }
      if {$row_bottom >= $top && $row_bottom < $reach_top} {
        set reach_top $row_bottom
      }
    }
  }
  lappend shapes "keepout $name [microns $reach_left $reach_bottom $reach_right $reach_top]"
}

# row gaps
# A gap is the space between a macro and the next macro above it, as wide as the two together. The gaps above one
# macro row make a band across the core as high as the lowest of them, and a taller gap (under a flow-map strip) is
# kept as a piece of its own.
set gaps {}
foreach lower $macros {
  lassign [lindex $lower 2] lower_left lower_bottom lower_right lower_top
  set next ""
  foreach upper $macros {
    lassign [lindex $upper 2] upper_left upper_bottom upper_right upper_top
    if {$upper_right <= $lower_left || $upper_left >= $lower_right || $upper_bottom < $lower_top} continue
    if {$next eq "" || $upper_bottom < [lindex $next 1]} {
      set next [list [expr {min($lower_left, $upper_left)}] $upper_bottom [expr {max($lower_right, $upper_right)}]]
    }
  }
  if {$next eq "" || [lindex $next 1] == $lower_top} continue
  lassign $next gap_left gap_top gap_right
  dict lappend gaps $lower_top [list $gap_left $gap_top $gap_right]
}
if {[dict size $gaps] == 0} {
  fail "no row gap between the macros"
}
dict for {gap_bottom pieces} $gaps {
  set band_top [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
  lappend shapes "gap [microns $core_left $gap_bottom $core_right $band_top]"
  foreach piece [lsort -unique $pieces] {
    lassign $piece gap_left gap_top gap_right
    if {$gap_top > $band_top} {
      lappend shapes "gap [microns $gap_left $gap_bottom $gap_right $gap_top]"
    }
  }
}

# M8 straps
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE" || [[$wire getTechLayer] getName] ne "M8"} continue
      lappend shapes "strap [$net getName] [microns [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]"
      incr straps
    }
  }
}
if {$straps == 0} {
  fail "no M8 straps in $::env(DB), which must be the grid stage's database"
}

# signal pins by group
set groups {
  desc {desc_*}
  verdict {verdict_*}
  lease {lease_*}
  control {ctl_* mgmt_*}
  clock {core_clk core_rst_n}
  scan {scan_*}
}
set counts [dict map {group patterns} $groups {expr 0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [$bterm getName]
  set found ""
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set found $group
      }
    }
  }
  if {$found eq ""} {
    fail "pin $pin is in no group"
  }
  dict incr counts $found
  set box [$bterm getBBox]
  lappend shapes "pin $found $pin [microns {*}[corners $box]]"
}
dict for {group count} $counts {
  if {$count == 0} {
    fail "no pins of group $group"
  }
}
set output [open $::env(OUT) w]
puts $output [join $shapes \n]
close $output
puts "shapes [llength $shapes]: macros [llength $macros], row gaps [dict size $gaps], straps $straps, pins\
  [join [lmap {group count} $counts {string cat $group " " $count}] {, }]"
