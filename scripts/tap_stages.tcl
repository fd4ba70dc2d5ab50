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

foreach name {BUILD_BACKEND OUT CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set: run CORNER=fast first, then CORNER=slow with FAST naming its output"
  }
}
set backend $::env(BUILD_BACKEND)
set corner $::env(CORNER)
if {$corner ni {fast slow}} {
  fail "CORNER is $corner, not fast or slow"
}
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
input_file $backend/final.v
input_file $backend/final_$corner.spef
if {$corner eq "slow"} {
  if {![info exists ::env(FAST)]} {
    fail "FAST must name the output of the CORNER=fast run"
  }
  set fast_file [input_file $::env(FAST)]
  set def_file [input_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$backend/eco.def"}]]
  set power_file [input_file [expr {[info exists ::env(POWER)] ? $::env(POWER) : "[file dirname $backend]/signoff/sav/power/instances.tsv"}]]

  # arrivals and hold paths of the FF session
  set fast_taps {}
  set hold {}
  set fast_bounded {}
  set stream [open $fast_file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      tap {
        lassign $fields kind tap stages delays latest earliest
        set delays [split $delays ,]
        foreach value [concat $delays [list $latest $earliest]] {
          if {![string is double -strict $value]} {
            fail "unparsed value '$value' in $fast_file: $line"
          }
        }
        dict set fast_taps $tap [dict create stages [split $stages ,] delays $delays latest $latest earliest $earliest]
      }
      pair {
        lassign $fields kind mode launch capture slack endpoint
        if {$mode ni {func shift} || ![string is double -strict $slack] || $endpoint eq ""} {
          fail "unparsed pair in $fast_file: $line"
        }
        dict set hold $mode $launch $capture [list $slack $endpoint]
      }
      bound {
        dict set fast_bounded [lindex $fields 1] [lindex $fields 2] 1
      }
      default {
        fail "unparsed line in $fast_file: $line"
      }
    }
  }
  close $stream
  if {[dict size $fast_taps] == 0} {
    fail "$fast_file has no tap"
  }
}

# margins kept by the removal
set hold_margin 5.0
set setup_margin 15.0

# netlist at one corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set lib [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    read_liberty [input_file $lib]
  }
  read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty [input_file $platform/lib/NLDM/$master.lib]
}
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc cell_pin {inst name} {
  set pin [sta::find_pin $inst/$name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin $inst/$name"
  }
  return $pin
}

proc loads {pin} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
}

# late arrival of the rising core_clk edge, in ps
proc arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop} [$path tag]]} continue
    set time [expr {1e12 * [$path arrival]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return $latest
}

# taps, their stages and their sinks
# Stages are listed from the tap buffer outwards. Clock gate clones count as cells under their tap, because their
# enable is captured at the tap's output.
set taps [lsort -dictionary [lmap cell [get_cells -quiet clkbuf_tap_*] {get_full_name $cell}]]
if {[llength $taps] == 0} {
  fail "no tap buffer clkbuf_tap_*"
}
set under {}
set tap_data {}
set tap_pins {}
foreach tap $taps {
  set stages {}
  set inst $tap
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [cell_pin $inst A]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "no single driver at $inst/A"
    }
    set driver_inst [get_full_name [get_cells -of_objects $driver]]
    if {![string match clkbuf_delay_* $driver_inst]} break
    lappend stages $driver_inst
    set inst $driver_inst
  }

  set sinks {}
  set srams 0
  set pending [list [cell_pin $tap Y]]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [loads $pin] {
      set cell [get_cells -of_objects $load]
      set inst [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend pending [cell_pin $inst Y]
      } elseif {[string match ICG* $master] && [get_property $load lib_pin_name] eq "CLK"} {
        dict set under $inst $tap
        lappend pending [cell_pin $inst GCLK]
      } else {
        dict set under $inst $tap
        lappend sinks $load
        if {[string match fakeram* $master]} {
          incr srams
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    fail "$tap has no sink"
  }
  dict set tap_pins $tap $sinks

  set times [lmap sink $sinks {arrival $sink}]
  set delays {}
  set to [cell_pin $tap A]
  foreach stage $stages {
    set from [cell_pin $stage A]
    lappend delays [format %.2f [expr {[arrival $to] - [arrival $from]}]]
    set to $from
  }
  set masters [lmap stage $stages {get_property [get_cells $stage] ref_name}]
  dict set tap_data $tap [dict create stages $stages masters $masters delays $delays sinks [llength $sinks] \
    srams $srams latest [tcl::mathfunc::max {*}$times] earliest [tcl::mathfunc::min {*}$times]]
}

# Every core_clk register must sit under a tap, or the path searches below would miss it.
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![dict exists $under [get_full_name [get_cells -of_objects $pin]]]} {
    fail "register clock pin [get_full_name $pin] is under no tap"
  }
}
puts "taps [llength $taps], cells under them [dict size $under]"

# Each search is from one tap's sink clock pins to every endpoint it reaches, one path per endpoint. The search
# limit is far above the endpoint count, and a search that reaches it is flagged as a bound.
set search_limit 50000
proc endpoint_tap {pin_name} {
  global under
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return port
  }
  set inst [string range $pin_name 0 [expr {$slash - 1}]]
  if {[dict exists $under $inst]} {
    return [dict get $under $inst]
  }
  return other
}

# worst slack from each tap to each endpoint tap, as {launch {capture {slack endpoint}}}
proc tap_pairs {side label} {
  global taps tap_pins search_limit bounded
  set pairs {}
  set start [clock seconds]
  foreach tap $taps {
    set paths [find_timing_paths -from [dict get $tap_pins $tap] -path_delay $side -group_path_count $search_limit \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $search_limit} {
      dict set bounded $label $tap 1
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        fail "unparsed slack $slack from $tap"
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      set capture [endpoint_tap $endpoint]
      if {![dict exists $pairs $tap $capture] || $slack < [lindex [dict get $pairs $tap $capture] 0]} {
        dict set pairs $tap $capture [list $slack $endpoint]
      }
    }
  }
  if {[dict size $pairs] == 0} {
    fail "no $label path from any tap"
  }
  puts [format "%s: %d taps searched in %d s, worst slack %.1f ps" $label [llength $taps] \
    [expr {[clock seconds] - $start}] [expr {1e12 * [sta::worst_slack_cmd $side]}]]
  return $pairs
}

# worst slack from the data input ports to each tap, as {capture {slack startpoint endpoint}}
proc port_pairs {side} {
  global search_limit
  set inputs [get_ports -quiet {desc_* lease_* verdict_ready ctl_*}]
  if {[llength $inputs] == 0} {
    fail "no data input port"
  }
  set pairs {}
  foreach path [find_timing_paths -from $inputs -path_delay $side -group_path_count $search_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set capture [endpoint_tap $endpoint]
    set slack [get_property $path slack]
    if {![dict exists $pairs $capture] || $slack < [lindex [dict get $pairs $capture] 0]} {
      dict set pairs $capture [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }
  return $pairs
}

set bounded {}
if {$corner eq "fast"} {
  set hold_func [tap_pairs min func]

  # Shift mode differs from func for hold between core_clk registers only by the scan enable, which it holds high.
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [tap_pairs min shift]

  set out [open $::env(OUT) w]
  foreach tap $taps {
    set data [dict get $tap_data $tap]
    puts $out [join [list tap $tap [join [dict get $data stages] ,] [join [dict get $data delays] ,] \
      [format %.2f [dict get $data latest]] [format %.2f [dict get $data earliest]]] \t]
  }
  foreach {mode pairs} [list func $hold_func shift $hold_shift] {
    dict for {launch captures} $pairs {
      dict for {capture entry} $captures {
        puts $out [join [list pair $mode $launch $capture {*}$entry] \t]
      }
    }
  }
  foreach {mode taps_bounded} $bounded {
    foreach tap [dict keys $taps_bounded] {
      puts $out [join [list bound $mode $tap] \t]
    }
  }
  close $out
  puts "wrote $::env(OUT)"
  exit 0
}

set setup [tap_pairs max setup]
set setup_ports [port_pairs max]

foreach tap $taps {
  if {![dict exists $fast_taps $tap]} {
    fail "$tap is missing from $fast_file"
  }
  if {[dict get $fast_taps $tap stages] ne [dict get $tap_data $tap stages]} {
    fail "$tap has other stages in $fast_file"
  }
}
if {[dict size $fast_taps] != [llength $taps]} {
  fail "$fast_file has [dict size $fast_taps] taps, the netlist [llength $taps]"
}
foreach mode {func shift} {
  if {![dict exists $hold $mode]} {
    fail "$fast_file has no $mode hold path"
  }
}

# tap locations
set units ""
set locations {}
set stream [open $def_file]
while {[gets $stream line] >= 0} {
  if {$units eq "" && [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
  if {[string first clkbuf_tap_ $line] < 0} {
    if {[string match "END COMPONENTS*" $line]} break
    continue
  }
  if {[regexp {^\s*- (clkbuf_tap_\d+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> tap x y]} {
    dict set locations $tap [format "%.2f,%.2f" [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
close $stream
foreach tap $taps {
  if {![dict exists $locations $tap]} {
    fail "$tap has no placement in $def_file"
  }
}

# stage power on the workload
set stage_power {}
set stream [open $power_file]
set header [split [gets $stream] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  fail "$power_file lacks the columns instance and total_w"
}
while {[gets $stream line] >= 0} {
  if {![string match clkbuf_delay_* $line]} continue
  set fields [split $line \t]
  set watts [lindex $fields $power_column]
  if {![string is double -strict $watts]} {
    fail "unparsed power '$watts' of [lindex $fields $name_column]"
  }
  dict set stage_power [lindex $fields $name_column] $watts
}
close $stream

proc worst {entries} {
  set best ""
  foreach entry $entries {
    if {$best eq "" || [lindex $entry 0] < [lindex $best 0]} {
      set best $entry
    }
  }
  return $best
}

# worst of the paths from a tap to other taps, as {slack endpoint capture}
proc launched {pairs tap} {
  set entries {}
  if {[dict exists $pairs $tap]} {
    dict for {capture entry} [dict get $pairs $tap] {
      if {$capture ne $tap && [string match clkbuf_tap_* $capture]} {
        lappend entries [concat $entry [list $capture]]
      }
    }
  }
  return [worst $entries]
}

# worst of the paths into a tap from other taps, as {slack endpoint launch}
proc captured {pairs tap} {
  set entries {}
  dict for {launch captures} $pairs {
    if {$launch ne $tap && [dict exists $captures $tap]} {
      lappend entries [concat [dict get $captures $tap] [list $launch]]
    }
  }
  return [worst $entries]
}

proc running_sum {values count} {
  return [tcl::mathop::+ 0.0 {*}[lrange $values 0 [expr {$count - 1}]]]
}

proc short {tap} {
  return [string map {clkbuf_tap_ {}} $tap]
}

proc slack_text {entry} {
  return [expr {$entry eq "" ? "-" : [format %.1f [lindex $entry 0]]}]
}

proc tap_text {entry} {
  return [expr {$entry eq "" ? "-" : [short [lindex $entry 2]]}]
}

# stages removable per tap
# A tap loses stages from its buffer outwards. Each tap is taken alone, with every sink below it moved by the removed
# delay and every other tap in place. The stage delays come from late arrivals, about 10% above the early arrivals
# that the launch of a hold path and the capture of a setup path see, so the count errs low.
set rows {}
set removable {}
foreach tap $taps {
  set slow [dict get $tap_data $tap]
  set fast [dict get $fast_taps $tap]
  set count [llength [dict get $slow stages]]
  set hold_launch_func [launched [dict get $hold func] $tap]
  set hold_launch_shift [launched [dict get $hold shift] $tap]
  set hold_launch [worst [lsearch -all -inline -not -exact [list $hold_launch_func $hold_launch_shift] {}]]
  set setup_capture [captured $setup $tap]
  set hold_capture_func [captured [dict get $hold func] $tap]
  set hold_capture_shift [captured [dict get $hold shift] $tap]

  set limit [expr {$count ? "none" : "-"}]
  set removed 0
  while {$removed < $count} {
    set next [expr {$removed + 1}]
    if {$hold_launch ne "" && [lindex $hold_launch 0] - [running_sum [dict get $fast delays] $next] < $hold_margin} {
      set limit hold
      break
    }
    if {$setup_capture ne "" && [lindex $setup_capture 0] - [running_sum [dict get $slow delays] $next] < $setup_margin} {
      set limit setup
      break
    }
    set removed $next
  }
  dict set removable $tap $removed

  set bound [expr {[dict exists $fast_bounded func $tap] || [dict exists $fast_bounded shift $tap] || [dict exists $bounded setup $tap]}]
  set chain_slow [running_sum [dict get $slow delays] $count]
  set chain_fast [running_sum [dict get $fast delays] $count]
  set lvt [llength [lsearch -all -glob [dict get $slow masters] *_L]]
  lappend rows [list [short $tap] [dict get $locations $tap] [expr {[dict get $slow srams] ? "sram" : "register"}] \
    [dict get $slow sinks] $count $lvt [format %.1f $chain_slow] [format %.1f $chain_fast] \
    [format %.1f [dict get $slow latest]] [format %.1f [expr {[dict get $slow latest] - $chain_slow}]] \
    [format %.1f [dict get $fast latest]] [format %.1f [expr {[dict get $fast latest] - $chain_fast}]] \
    [slack_text $hold_launch_func] [tap_text $hold_launch_func] [slack_text $hold_launch_shift] [tap_text $hold_launch_shift] \
    [slack_text $setup_capture] [tap_text $setup_capture] [slack_text $hold_capture_func] [slack_text $hold_capture_shift] \
    $removed [format %.1f [running_sum [dict get $slow delays] $removed]] \
    [format %.1f [running_sum [dict get $fast delays] $removed]] $limit [expr {$bound ? "bound" : "exact"}]]
}

# skew and insertion over all sinks, with each tap moved by its removed delay
proc spread {corner counts} {
  global taps tap_data fast_taps
  set latest {}
  set earliest {}
  foreach tap $taps {
    set data [dict get [expr {$corner eq "slow" ? $tap_data : $fast_taps}] $tap]
    set shift [running_sum [dict get $data delays] [dict get $counts $tap]]
    lappend latest [expr {[dict get $data latest] - $shift}]
    lappend earliest [expr {[dict get $data earliest] - $shift}]
  }
  set high [tcl::mathfunc::max {*}$latest]
  return [list $high [expr {$high - [tcl::mathfunc::min {*}$earliest]}]]
}

proc stage_watts {counts} {
  global taps tap_data stage_power
  set total 0.0
  foreach tap $taps {
    foreach stage [lrange [dict get $tap_data $tap stages] 0 [expr {[dict get $counts $tap] - 1}]] {
      if {![dict exists $stage_power $stage]} {
        fail "$stage is not in the power table"
      }
      set total [expr {$total + [dict get $stage_power $stage]}]
    }
  }
  return $total
}

# all taps at once
# With every tap moved, a hold path from tap A to tap B loses A's removed FF delay and gains B's, and a setup path
# gains its launching tap's SS delay and loses its capturing tap's.
proc failing_pairs {counts} {
  global hold setup taps tap_data fast_taps hold_margin setup_margin
  set failing 0
  foreach {pairs side} [list [dict get $hold func] hold [dict get $hold shift] hold $setup setup] {
    set data [expr {$side eq "setup" ? $tap_data : $fast_taps}]
    dict for {launch captures} $pairs {
      set launch_shift [running_sum [dict get $data $launch delays] [dict get $counts $launch]]
      dict for {capture entry} $captures {
        if {$capture eq $launch || ![dict exists $counts $capture]} continue
        set capture_shift [running_sum [dict get $data $capture delays] [dict get $counts $capture]]
        if {$side eq "hold"} {
          set slack [expr {[lindex $entry 0] - $launch_shift + $capture_shift}]
          set margin $hold_margin
        } else {
          set slack [expr {[lindex $entry 0] + $launch_shift - $capture_shift}]
          set margin $setup_margin
        }
        if {$slack < $margin} {
          incr failing
        }
      }
    }
  }
  return $failing
}

# skew limit
# A tap whose earliest sink falls more than the limit below the latest sink, at SS or FF, gets its stages back one at a
# time until none does.
set skew_limit 80.0
set capped $removable
while 1 {
  set top_slow [lindex [spread slow $capped] 0]
  set top_fast [lindex [spread fast $capped] 0]
  set changed 0
  foreach tap $taps {
    while {[dict get $capped $tap] > 0} {
      set count [dict get $capped $tap]
      if {[dict get $tap_data $tap earliest] - [running_sum [dict get $tap_data $tap delays] $count] >= $top_slow - $skew_limit &&
          [dict get $fast_taps $tap earliest] - [running_sum [dict get $fast_taps $tap delays] $count] >= $top_fast - $skew_limit} break
      dict incr capped $tap -1
      set changed 1
    }
  }
  if {!$changed} break
}

set none {}
set all_counts {}
set all_stages 0
foreach tap $taps {
  dict set none $tap 0
  dict set all_counts $tap [llength [dict get $tap_data $tap stages]]
  incr all_stages [llength [dict get $tap_data $tap stages]]
}
set table_stages [llength [lsearch -all -glob [dict keys $stage_power] clkbuf_delay_*]]
if {$table_stages != $all_stages} {
  fail "the power table has $table_stages delay stages, the netlist $all_stages"
}
set all_watts [stage_watts $all_counts]
set mean_watts [expr {$all_watts / $all_stages}]

# The data ports count from the mean clock arrival, which the removal would move as well, and are not in the rule.
set port_limited 0
foreach tap $taps {
  set removed [dict get $removable $tap]
  set setup_slack [expr {[dict exists $setup_ports $tap] ? [lindex [dict get $setup_ports $tap] 0] : 1e9}]
  set hold_slack 1e9
  foreach mode {func shift} {
    if {[dict exists $hold $mode $tap port]} {
      set hold_slack [expr {min($hold_slack, [lindex [dict get $hold $mode $tap port] 0])}]
    }
  }
  while {$removed > 0 && ($setup_slack - [running_sum [dict get $tap_data $tap delays] $removed] < $setup_margin ||
                          $hold_slack - [running_sum [dict get $fast_taps $tap delays] $removed] < $hold_margin)} {
    incr removed -1
  }
  incr port_limited [expr {[dict get $removable $tap] - $removed}]
}

set out [open $::env(OUT) w]
puts $out [join {tap location_um kind sinks stages lvt_stages stage_delay_ss_ps stage_delay_ff_ps latest_ss_ps
  latest_ss_unstaged_ps latest_ff_ps latest_ff_unstaged_ps hold_launch_func_ps capture_tap_func hold_launch_shift_ps
  capture_tap_shift setup_capture_ps setup_launch_tap hold_capture_func_ps hold_capture_shift_ps removable
  removed_ss_ps removed_ff_ps limited_by search} \t]
foreach row $rows {
  puts $out [join $row \t]
}
set limits {}
foreach row $rows {
  dict incr limits [lindex $row end-1]
}
puts $out [format "# delay stages: %d in %d taps, %.3f mW on the workload at TT, %.2f uW a stage on average" $all_stages \
  [llength [lsearch -all -not [dict values $all_counts] 0]] [expr {1e3 * $all_watts}] [expr {1e6 * $mean_watts}]]
puts $out [format "# rule: hold at least %.0f ps at FF on launched paths in func and shift, setup at least %.0f ps at SS on captured paths, each tap alone" \
  $hold_margin $setup_margin]
puts $out "# taps limited by: [join [lmap {limit count} $limits {format "%s %d" $limit $count}] {, }]"
lassign [spread slow $none] insertion_slow skew_slow
lassign [spread fast $none] insertion_fast skew_fast
puts $out [format "# as built: insertion %.1f ps and skew %.1f ps at SS, %.1f ps and %.1f ps at FF, %d tap pairs below margin" \
  $insertion_slow $skew_slow $insertion_fast $skew_fast [failing_pairs $none]]
foreach {label counts} [list "all stages removed" $all_counts "removable by the rule" $removable \
  "removable by the rule within $skew_limit ps of skew" $capped] {
  lassign [spread slow $counts] insertion_slow skew_slow
  lassign [spread fast $counts] insertion_fast skew_fast
  set count [tcl::mathop::+ {*}[dict values $counts]]
  puts $out [format "# %s: %d stages in %d taps, %.3f mW by instance (%.3f mW at the mean), insertion %.1f ps and skew %.1f ps at SS, %.1f ps and %.1f ps at FF, %d tap pairs below margin with all taps at once" \
    $label $count [llength [lsearch -all -not [dict values $counts] 0]] [expr {1e3 * [stage_watts $counts]}] \
    [expr {1e3 * $count * $mean_watts}] $insertion_slow $skew_slow $insertion_fast $skew_fast [failing_pairs $counts]]
}
puts $out [format "# of the stages removable by the rule, %d would also take an input port path below %.0f ps of setup at SS or an output port path below %.0f ps of hold at FF" \
  $port_limited $setup_margin $hold_margin]
set bounded_count [llength [lsearch -all [lmap row $rows {lindex $row end}] bound]]
puts $out "# searches that reached the limit of $search_limit paths: $bounded_count"
close $out
puts "wrote $::env(OUT)"
