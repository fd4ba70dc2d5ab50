# stage delays of the core_clk tree's buffers at SS with the late derate, on a routed database and its extraction
# usage: CLOCK_DB=.../final.odb CLOCK_SPEF=.../final_slow.spef OUT=... openroad -exit scripts/chain_delay.tcl
# One line for each SLVT BUFx16f of the tree above the taps (trunk, branch, line, splitter and feed buffers): its kind, its
# loads, the wire from its output to its farthest load (Manhattan, between pins), the rising arrival at its input and
# the stage delay to the latest load's input, and the transition there. A fan-out-1 stage whose load is another
# BUFx16f is a stage of a chain that drives only its own wire. The summary gives the delay per um of such stages by
# length, and the delay of a stage whose loads all sit within 10 um of it by its fan-out. Fails on a stage without a
# timed arrival.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin $name"
  }
  set latest -1.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set latest [expr {max($latest, 1e12 * [$path arrival])}]
  }
  $paths finish
  if {$latest < 0} {
    fail "no arrival at $name"
  }
  return $latest
}

proc slew {name} {
  return [get_property [get_pins $name] slew_max_rise]
}

set out [open $::env(OUT) w]
puts $out "# stages of the core_clk tree at SS, late derate, [file tail $::env(CLOCK_DB)] with [file tail $::env(CLOCK_SPEF)]"
puts $out [format "%-34s %-7s %6s %7s %8s %7s %7s %7s" stage kind loads wire_um input_ps delay_ps slew_ps ps_per_um]
set chain_stages {}
set hub_stages {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clkbuf_(trunk|branch|line|split|feed)_} $name -> kind]} continue
  if {[[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} continue
  set output [[$inst findITerm Y] getNet]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set loads {}
  set farthest 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {[llength $loads] == 0} continue
  set input [arrival $name/A]
  set latest 0.0
  set latest_pin ""
  foreach iterm $loads {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [arrival $pin_name]
    if {$time > $latest} {
      set latest $time
      set latest_pin $pin_name
    }
  }
  set delay [expr {$latest - $input}]
  set wire [expr {$farthest / double($dbu)}]
  set load_master [[[lindex $loads 0] getInst] getMaster]
  set rate [expr {$wire > 1 ? $delay / $wire : 0.0}]
  puts $out [format "%-34s %-7s %6d %7.1f %8.1f %7.1f %7.1f %7.3f" $name $kind [llength $loads] $wire $input $delay \
    [slew $latest_pin] $rate]
  if {[llength $loads] == 1 && [$load_master getName] eq "BUFx16f_ASAP7_75t_SL"} {
    lappend chain_stages [list $wire $delay]
  }
  if {$farthest <= 10 * $dbu} {
    lappend hub_stages [list [llength $loads] $delay]
  }
  incr count
}
if {$count == 0} {
  fail "no stage of the tree"
}

puts $out "# fan-out-1 chain stages by wire length"
foreach {low high} {0 40 40 60 60 80 80 90 90 100 100 140} {
  set stages 0
  set wire 0.0
  set delay 0.0
  foreach stage $chain_stages {
    lassign $stage length time
    if {$length < $low || $length >= $high} continue
    incr stages
    set wire [expr {$wire + $length}]
    set delay [expr {$delay + $time}]
  }
  if {$stages == 0} continue
  puts $out [format "chain %3d-%-3d um: %3d stages, mean wire %5.1f um, mean delay %5.1f ps, %.3f ps/um" $low $high \
    $stages [expr {$wire / $stages}] [expr {$delay / $stages}] [expr {$delay / $wire}]]
}
puts $out "# stages with every load within 10 um, by fan-out"
foreach fanout [lsort -integer -unique [lmap stage $hub_stages {lindex $stage 0}]] {
  set delays {}
  foreach stage $hub_stages {
    if {[lindex $stage 0] == $fanout} {
      lappend delays [lindex $stage 1]
    }
  }
  puts $out [format "hub fan-out %2d: %3d stages, delay %5.1f to %5.1f ps, mean %5.1f ps" $fanout [llength $delays] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [expr {[::tcl::mathop::+ {*}$delays] / [llength $delays]}]]
}
close $out
puts "stages: $count"
