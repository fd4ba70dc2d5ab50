# clock arrivals at each tap of the core_clk tree at SS, on the final netlist and its SPEF
# usage: BUILD_BACKEND=... OUT=... sta -exit scripts/tap_arrivals.tcl
# For each tap buffer (clkbuf_tap_*) one line: the delay stages in front of it, the late rising arrival at the input
# of its first delay stage (the feed's arrival, or the tap's own input where it has no chain), at its input and at its
# output, the latest arrival at the flop and SRAM clock pins below it, that latest arrival less the chain's delay (the
# tap as it would arrive without its chain), and the leaf or clock gate clone through which the latest pin is
# clocked, with its fan-out. Fails on a tap without a driver or without sinks, and on a pin without a timed arrival.

set backend $::env(BUILD_BACKEND)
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
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# latest rising arrival at a pin, in ps
proc arrival {pin} {
  set latest -1.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set latest [expr {max($latest, 1e12 * [$path arrival])}]
  }
  $paths finish
  if {$latest < 0} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $latest
}

proc instance_pin {inst name} {
  set pin [sta::find_pin "[get_full_name $inst]/$name"]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin [get_full_name $inst]/$name"
  }
  return $pin
}

proc net_loads {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

set taps [get_cells -quiet clkbuf_tap_*]
if {[llength $taps] == 0} {
  fail "no tap buffer"
}
set out [open $::env(OUT) w]
puts $out "# clock arrivals at the taps of core_clk at SS (ps), [file tail $backend]/final.v with final_slow.spef"
puts $out [format "%-16s %5s %7s %7s %7s %7s %9s %6s  %s" tap chain feed input output latest unchained fanout "latest through"]
foreach tap $taps {
  set chain 0
  set first $tap
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [instance_pin $first A]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "no single driver at [get_full_name $first]/A"
    }
    set driver_inst [get_cells -of_objects $driver]
    if {![string match clkbuf_delay_* [get_full_name $driver_inst]]} break
    incr chain
    set first $driver_inst
  }
  set feed [arrival [instance_pin $first A]]
  set input [arrival [instance_pin $tap A]]
  set output [arrival [instance_pin $tap Y]]
  set latest -1.0
  set through ""
  set fanout 0
  foreach load [net_loads [instance_pin $tap Y]] {
    set inst [get_cells -of_objects $load]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      set sinks [net_loads [instance_pin $inst GCLK]]
    } elseif {[string match BUF* $master]} {
      set sinks [net_loads [instance_pin $inst Y]]
    } else {
      fail "tap [get_full_name $tap] drives [get_full_name $load], not a leaf"
    }
    foreach sink $sinks {
      set time [arrival $sink]
      if {$time > $latest} {
        set latest $time
        set through "[get_full_name $inst] ($master)"
        set fanout [llength $sinks]
      }
    }
  }
  if {$latest < 0} {
    fail "tap [get_full_name $tap] has no sink"
  }
  puts $out [format "%-16s %5d %7.1f %7.1f %7.1f %7.1f %9.1f %6d  %s" [get_full_name $tap] $chain $feed $input $output \
    $latest [expr {$latest - ($input - $feed)}] $fanout $through]
}
close $out
puts "wrote $::env(OUT)"
