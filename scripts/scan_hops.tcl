# hold of every scan hop in shift mode at FF, with and without its hold buffers
# usage: BUILD_BACKEND=... OUT=... [CHAINS=...] sta -exit scripts/scan_hops.tcl

set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$backend/scan_chains.txt"}]
set no_buffer_margin 5.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# chains
set chains {}
set members {}
set channel [open $chain_file]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$} $line -> chain clock scan_in scan_out length]} {
    dict set chains $chain [dict create clock $clock in $scan_in length $length]
    dict set members $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop] && [dict size $chains]} {
    dict lappend members $chain $flop
  } elseif {[string trim $line] ne ""} {
    fail "[file tail $chain_file] line $number not parsed: $line"
  }
}
close $channel
if {[dict size $chains] == 0} {
  fail "no chain in $chain_file"
}
dict for {chain entry} $chains {
  dict set chains $chain flops [dict get $members $chain]
  if {[llength [dict get $members $chain]] != [dict get $entry length]} {
    fail "chain $chain lists [llength [dict get $members $chain]] flops against length [dict get $entry length]"
  }
}
if {[llength [concat {*}[dict values $members]]] == 0} {
  fail "no hop to measure in $chain_file"
}

# libraries and design at FF
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_fast.spef

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# The scan enable is held at the flops' SE pins instead of the port. An ICG whose SE is held at 1 passes no rising
# edge in OpenSTA, so with the port held the registers behind every clock gate clone would have no hold check.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# scan inputs of the chain flops
set scan_inputs {}
dict for {chain entry} $chains {
  foreach flop [dict get $entry flops] {
    set inst [sta::find_instance $flop]
    if {$inst eq "NULL" || $inst eq ""} {
      fail "flop $flop of chain $chain is not in [file tail $backend]/final.v"
    }
    set pin [sta::find_pin $flop/SI]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "flop $flop of chain $chain has no SI pin"
    }
    lappend scan_inputs $pin
  }
}

# clock uncertainty for hold, from one reported path of each clock
set uncertainty {}
dict for {chain entry} $chains {
  set clock [dict get $entry clock]
  if {[dict exists $uncertainty $clock] || [llength [dict get $entry flops]] == 0} continue
  sta::redirect_string_begin
  report_checks -path_delay min -to [sta::find_pin [lindex [dict get $entry flops] end]/SI]
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    fail "no hold uncertainty of $clock in the report"
  }
  dict set uncertainty $clock $value
}

# hold paths
# These path ends are dropped by the next report_checks, so none is run after them.
set paths {}
foreach path_end [find_timing_paths -path_delay min -to $scan_inputs -group_path_count [expr {[llength $scan_inputs] + 1}] \
    -endpoint_path_count 1] {
  dict set paths [get_full_name [$path_end pin]] $path_end
}

proc driver_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# leaf and tap of a flop
# The leaf drives the flop's clock pin (a BUFx12f leaf or a clock gate clone on core_clk, the last buffer of the
# mgmt_clk tree), and the tap drives the leaf.
proc clock_parents {flop} {
  set leaf_pin [driver_of [sta::find_pin $flop/CLK]]
  if {$leaf_pin eq ""} {
    fail "no single clock driver at $flop/CLK"
  }
  set leaf [get_full_name [$leaf_pin instance]]
  set input [sta::find_pin $leaf/CLK]
  if {$input eq "NULL" || $input eq ""} {
    set input [sta::find_pin $leaf/A]
  }
  set tap_pin [expr {$input eq "NULL" || $input eq "" ? "" : [driver_of $input]}]
  if {$tap_pin eq ""} {
    fail "no single driver at the input of leaf $leaf"
  }
  return [list [get_full_name [$tap_pin instance]] $leaf]
}

# early rising arrival at a launch clock pin, in ps
proc early_arrival {name} {
  set earliest 1e9
  set iterator [[lindex [[sta::find_pin $name] vertices] 0] path_iterator rise min]
  while {[$iterator has_next]} {
    set earliest [expr {min($earliest, 1e12 * [[$iterator next] arrival])}]
  }
  $iterator finish
  if {$earliest >= 1e9} {
    fail "no early arrival at $name"
  }
  return $earliest
}

# hops
# The hop's own delay is the data arrival at B/SI less A's early clock arrival and less each hold buffer's delay,
# taken from the arrival at its input to the arrival at the next pin on the path (the cell and its output wire). What
# is left is A's clock to QN and its wire to the first cell of the hop. It is an estimate, because without the
# buffers QN would drive B's SI pin and the buffers' wires instead of the first buffer's input. That load change only
# slows QN, so the slack without the buffers (the current slack less their delay) is on the low side by about
# qn_change_ps, which takes 3.8 ps per fF from an SDFHx1_ASAP7_75t_L at FF (clock to QN with and without 5 um of wire).
set qn_ps_per_ff 3.8
set out [open $::env(OUT) w]
puts $out [join {chain position launch capture relation launch_tap capture_tap launch_leaf capture_leaf
  launch_early_ps capture_late_ps crpr_ps skew_ps clock_to_output_ps hold_time_ps slack_ps hold_buffers
  hold_buffer_delay_ps own_delay_ps slack_without_ps other_buffers shared_hold_buffers qn_load_ff qn_wire_ff
  load_change_ff qn_change_ps hold_buffer_names other_buffer_names} "\t"]
set scene [sta::cmd_scene]
set rows {}
dict for {chain entry} $chains {
  set clock [dict get $entry clock]
  set launch [dict get $entry in]
  set position 0
  foreach capture [dict get $entry flops] {
    if {![dict exists $paths $capture/SI]} {
      fail "no hold path to $capture/SI (chain $chain, position $position)"
    }
    set path_end [dict get $paths $capture/SI]
    set points [get_property $path_end points]
    set start_pin [[lindex $points 0] pin]
    set from_port [expr {$position == 0}]
    set found [get_full_name [expr {$from_port ? $start_pin : [$start_pin instance]}]]
    if {$found ne $launch} {
      fail "no hold path from $launch to $capture/SI, its path starts at $found (chain $chain, position $position)"
    }

    # clock side
    lassign [clock_parents $capture] capture_tap capture_leaf
    set capture_late [expr {1e12 * [[$path_end target_clk_path] arrival]}]
    set hold_time [expr {1e12 * [$path_end margin]}]
    set required [expr {1e12 * [$path_end data_required_time]}]
    set crpr [expr {$capture_late + [dict get $uncertainty $clock] + $hold_time - $required}]
    set start_arrival [expr {1e12 * [[lindex $points 0] arrival]}]
    if {$from_port} {
      lassign {- -} launch_tap launch_leaf
      set relation port
      set launch_early $start_arrival
      set clock_to_output 0.0
      set qn_load 0.0
      set qn_wire 0.0
    } else {
      lassign [clock_parents $launch] launch_tap launch_leaf
      if {$launch_leaf eq $capture_leaf} {
        set relation leaf
      } elseif {$launch_tap eq $capture_tap} {
        set relation tap
      } else {
        set relation taps
      }
      set launch_early [early_arrival $launch/CLK]
      set clock_to_output [expr {$start_arrival - $launch_early}]
      set net [$start_pin net]
      set qn_load [expr {1e15 * [$net capacitance $scene min]}]
      set qn_wire [expr {1e15 * [$net wire_capacitance $scene min]}]
    }
    set skew [expr {$capture_late - $crpr - $launch_early}]

    # data side
    set hold_names {}
    set other_names {}
    set hold_delay 0.0
    set shared 0
    set load_change 0.0
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      set pin [[lindex $points $index] pin]
      if {[$pin is_driver]} continue
      set name [get_full_name [$pin instance]]
      if {[regexp {^hold\d+$} $name]} {
        if {[llength $hold_names] == 0} {
          set load_change [expr {[get_property [[[lindex $points end] pin] liberty_port] capacitance] -
            [get_property [$pin liberty_port] capacitance]}]
        }
        lappend hold_names $name
        set hold_delay [expr {$hold_delay + 1e12 * ([[lindex $points [expr {$index + 2}]] arrival] -
          [[lindex $points $index] arrival])}]
        set output [[lindex $points [expr {$index + 1}]] pin]
        set load_change [expr {$load_change + 1e15 * [[$output net] wire_capacitance $scene min]}]
        if {[llength [get_pins -quiet -of_objects [$output net] -filter "direction == input"]] > 1} {
          incr shared
        }
      } elseif {![string match scan_in_buffer_* $name]} {
        lappend other_names $name
      }
    }
    set arrival [expr {1e12 * [$path_end data_arrival_time]}]
    set slack [expr {1e12 * [$path_end slack]}]
    set own_delay [expr {$arrival - $launch_early - $hold_delay}]
    set slack_without [expr {$slack - $hold_delay}]

    set row [list $chain $position $launch $capture $relation $launch_tap $capture_tap $launch_leaf $capture_leaf \
      [format %.2f $launch_early] [format %.2f $capture_late] [format %.2f $crpr] [format %.2f $skew] \
      [format %.2f $clock_to_output] [format %.2f $hold_time] [format %.2f $slack] [llength $hold_names] \
      [format %.2f $hold_delay] [format %.2f $own_delay] [format %.2f $slack_without] [llength $other_names] $shared \
      [format %.3f $qn_load] [format %.3f $qn_wire] [format %.3f $load_change] \
      [format %.2f [expr {$qn_ps_per_ff * $load_change}]] \
      [expr {[llength $hold_names] ? [join $hold_names ,] : "-"}] \
      [expr {[llength $other_names] ? [join $other_names ,] : "-"}]]
    puts $out [join $row "\t"]
    lappend rows [list $relation $skew [llength $hold_names] $slack_without $slack $shared \
      [expr {$qn_ps_per_ff * $load_change}]]
    set launch $capture
    incr position
  }
}

# summary
set relations {leaf tap taps port}
proc bin_of {slack} {
  return [expr {5 * int(floor($slack / 5.0))}]
}
proc summarize {out rows relations margin label} {
  puts $out "# $label"
  puts $out [format "# %-9s %7s %12s %13s %14s %18s %13s" relation hops hold_buffers buffered_hops no_buffer_needed \
    buffered_not_needed worst_without]
  set bins {}
  foreach relation $relations {
    set hops 0
    set buffers 0
    set buffered 0
    set clear 0
    set clear_buffered 0
    set worst 1e9
    foreach row $rows {
      lassign $row kind skew count without
      if {$kind ne $relation} continue
      incr hops
      incr buffers $count
      if {$count} {
        incr buffered
      }
      if {$without >= $margin} {
        incr clear
        if {$count} {
          incr clear_buffered
        }
      }
      set worst [expr {min($worst, $without)}]
      dict incr bins [list [bin_of $without] $relation]
    }
    if {$hops == 0} continue
    puts $out [format "# %-9s %7d %12d %13d %14d %18d %13.1f" $relation $hops $buffers $buffered $clear $clear_buffered \
      $worst]
  }
  set lows [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 0}]]
  puts $out "# slack without hold buffers, 5 ps bins (ps, hops)"
  puts $out [format "# %-11s %s" bin [join [lmap relation $relations {format %6s $relation}] " "]]
  foreach low $lows {
    set counts {}
    foreach relation $relations {
      set key [list $low $relation]
      lappend counts [format %6d [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0}]]
    }
    puts $out [format "# %4d to %4d %s" $low [expr {$low + 5}] [join $counts " "]]
  }
}

set worst_slack 1e9
set shared_total 0
set buffered_hops 0
set change_sum 0.0
set change_max 0.0
foreach row $rows {
  lassign $row relation skew count without slack shared change
  set worst_slack [expr {min($worst_slack, $slack)}]
  incr shared_total $shared
  if {$count} {
    incr buffered_hops
    set change_sum [expr {$change_sum + $change}]
    set change_max [expr {max($change_max, $change)}]
  }
}
puts $out "# shift mode at FF, [file tail $backend]/final.v with final_fast.spef, chains from [file tail $chain_file]"
puts $out [format "# hops %d, worst hold slack %.2f ps, hold buffers that also drive another load %d" [llength $rows] \
  $worst_slack $shared_total]
if {$buffered_hops} {
  puts $out [format "# clock to QN change without the buffers, buffered hops: mean %.1f ps, largest %.1f ps" \
    [expr {$change_sum / $buffered_hops}] $change_max]
}
puts $out "# no buffer needed: slack without hold buffers of at least [format %.0f $no_buffer_margin] ps"
summarize $out $rows $relations $no_buffer_margin "all hops"
set early_capture {}
foreach row $rows {
  if {[lindex $row 1] <= 0.0} {
    lappend early_capture $row
  }
}
summarize $out $early_capture $relations $no_buffer_margin "hops whose capture clock is no later than the launch clock (skew <= 0)"
close $out
puts "hops: [llength $rows]"
