set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
set failures 0

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $build/global.odb
set block [ord::get_db_block]

# constraints that match nothing
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    puts "FAIL constraint matches nothing: $line"
    incr failures
  }
}

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  puts "FAIL check_setup is not clean"
  incr failures
}

# macros
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    puts "FAIL macro [$inst getName] is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] is outside the die"
    incr failures
  }
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
# Cells are not yet legal after global placement, so the grid is traced through its fixed instances only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net grid: $message"
    incr failures
  }
}

if {$failures} {
  puts "flow check failed: $failures"
  exit 1
}
puts "flow check passed"
