# Clock balance on the extraction, sourced by the ECO stage with the routed database read and its extraction annotated.
#
# The tree stage balances the core_clk taps on a global route of the tree alone, with the platform's layer values.
# Those hold within 7% on M7, where the tree's wires stay, but the routed wires still differ from their guides by a few
# ps a stage. Here each tap is taken as it would arrive without its delay chain, the latest of those is the target,
# and a tap more than 3 ps from it is trimmed with the fewest changes: SLVT or LVT BUFx6f stages laid in front of
# the tap buffer, stages nearest the tap taken out, or the tap buffer's threshold voltage changed. A stage's delay is scaled by what the tap's own chain measures, or by the mean of all chains where the tap
# has none. New stages take the place of the input pin they drive and are legalized with the repair's cells.

# Nominal stage delays at SS in the tree's chains, each stage driving a BUFx6f, as in the tree stage's model
# (flow/cts.tcl, delay_chain); a tap's own chain scales them to what it measures.
set balance_unit {BUFx6f_ASAP7_75t_SL 17.6 BUFx6f_ASAP7_75t_L 22.9 HB1xp67_ASAP7_75t_SL 25.8 HB2xp67_ASAP7_75t_SL 36.6
  HB3xp67_ASAP7_75t_SL 47.0 HB4xp67_ASAP7_75t_SL 58.0}

# the fewest changes that move a chain by a delay in nominal ps, to within 3 ps: SLVT and LVT stages to lay, the count
# of stages to take out from the tap's side, and the tap buffer's master
proc balance_trim {delta stages tap_master} {
  global balance_unit
  set best [list {} 0 $tap_master]
  set best_error [expr {abs($delta)}]
  set best_changes 0
  set tap_options [list $tap_master 0.0]
  if {$tap_master eq "BUFx16f_ASAP7_75t_SL"} {
    lappend tap_options BUFx16f_ASAP7_75t_L 5.5
  } else {
    lappend tap_options BUFx16f_ASAP7_75t_SL -5.5
  }
  foreach {master tap_delay} $tap_options {
    set tap_change [expr {$master ne $tap_master}]
    # A hold buffer laid in front of a tap buffer drives the tap buffer's large input over the wire to it: in run
    # signoff-14 an HB2xp67 counted at 36.6 ps read 61.7 ps on the extraction and set the insertion 20 ps late. The
    # trim therefore lays BUFx6f stages only, as in release 1.2.
    for {set lvt 0} {$lvt <= 3} {incr lvt} {
      for {set slvt 0} {$slvt <= 30} {incr slvt} {
        set error [expr {abs($delta - $tap_delay - [dict get $balance_unit BUFx6f_ASAP7_75t_SL] * $slvt
          - [dict get $balance_unit BUFx6f_ASAP7_75t_L] * $lvt)}]
        set changes [expr {$slvt + $lvt + $tap_change}]
        if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && $changes < $best_changes)} {
          set best_error $error
          set best_changes $changes
          set best [list [concat [lrepeat $lvt BUFx6f_ASAP7_75t_L] [lrepeat $slvt BUFx6f_ASAP7_75t_SL]] 0 $master]
        }
      }
    }
    set taken 0.0
    for {set count 1} {$count <= [llength $stages]} {incr count} {
      set taken [expr {$taken + [dict get $balance_unit [[[lindex $stages [expr {$count - 1}]] getMaster] getName]]}]
      set error [expr {abs($delta - $tap_delay + $taken)}]
      set changes [expr {$count + $tap_change}]
      if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && $changes < $best_changes)} {
        set best_error $error
        set best_changes $changes
        set best [list {} $count $master]
      }
    }
  }
  return $best
}

# nominal delay of a list of stages
proc balance_nominal {stages} {
  global balance_unit
  set total 0.0
  foreach stage $stages {
    set total [expr {$total + [dict get $balance_unit [[$stage getMaster] getName]]}]
  }
  return $total
}

# the late latency of the rising edge of core_clk at a pin at SS
proc balance_arrival {pin_name} {
  set arrival 0.0
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock balance: no pin $pin_name in the timing graph"
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set arrival [expr {max($arrival, 1e12 * [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

# the sequential sinks below a net, through buffers and clock gates
proc balance_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master] || [[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $sinks
}

# the delay stages in front of an instance, nearest first
proc balance_stages {inst} {
  set stages {}
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set stage [$driver getInst]
    if {![string match clkbuf_delay_* [$stage getName]]} break
    lappend stages $stage
    set inst $stage
  }
  return $stages
}

# delay of the stages in front of an instance: from the farthest stage's input to the instance's input
proc balance_chain_delay {inst stages} {
  if {![llength $stages]} {
    return 0.0
  }
  return [expr {[balance_arrival "[$inst getName]/A"] - [balance_arrival "[[lindex $stages end] getName]/A"]}]
}

set balance_index 0
proc balance_set_chain {inst trim} {
  global block balance_index
  lassign $trim masters count tap_master
  if {[[$inst getMaster] getName] ne $tap_master} {
    $inst swapMaster [[ord::get_db] findMaster $tap_master]
  }
  foreach stage [lrange [balance_stages $inst] 0 [expr {$count - 1}]] {
    set input [$inst findITerm A]
    set stage_net [$input getNet]
    set feed [[$stage findITerm A] getNet]
    $input disconnect
    [$stage findITerm A] disconnect
    [$stage findITerm Y] disconnect
    $input connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
  foreach master $masters {
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    set name clkbuf_delay_eco_$balance_index
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $stage setLocation [expr {int($x)}] [expr {int($y)}]
    $stage setPlacementStatus PLACED
    set feed [$input getNet]
    $input disconnect
    [$stage findITerm A] connect $feed
    set output [odb::dbNet_create $block clknet_delay_eco_$balance_index]
    $output setSigType CLOCK
    [$stage findITerm Y] connect $output
    $input connect $output
    incr balance_index
  }
}

# Measures the tree and returns the plan: each tap to trim, with its stages to lay, its count of stages to take out and
# its buffer's master. Nothing is changed here.
proc balance_clock {report_file} {
  global block
  sta::worst_slack_cmd max

  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_tap_\d+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {![llength $taps]} {
    error "clock balance: the database has no clock taps"
  }

  # arrivals as extracted, and as they would be without the chains
  set measured 0.0
  set nominal 0.0
  set chains {}
  set bare {}
  set latest_all 0.0
  set earliest_all 1e9
  foreach tap $taps {
    set stages [balance_stages $tap]
    set delay [balance_chain_delay $tap $stages]
    dict set chains [$tap getName] [list $delay [balance_nominal $stages] $stages]
    set measured [expr {$measured + $delay}]
    set nominal [expr {$nominal + [balance_nominal $stages]}]
    set latest 0.0
    foreach sink [balance_sinks [[$tap findITerm Y] getNet]] {
      set time [balance_arrival $sink]
      set latest [expr {max($latest, $time)}]
      set earliest_all [expr {min($earliest_all, $time)}]
    }
    set latest_all [expr {max($latest_all, $latest)}]
    dict set bare [$tap getName] [expr {$latest - $delay}]
  }
  if {$nominal == 0.0} {
    error "clock balance: the tree has no delay stages to measure a stage by"
  }
  set scale [expr {$measured / $nominal}]
  set target 0.0
  dict for {tap time} $bare {
    set target [expr {max($target, $time)}]
  }

  # taps to trim
  set plan {}
  set added 0
  set removed 0
  set lines {}
  foreach tap $taps {
    set name [$tap getName]
    lassign [dict get $chains $name] delay chain_nominal stages
    set tap_scale [expr {$chain_nominal > 0 ? $delay / $chain_nominal : $scale}]
    set residual [expr {$target - [dict get $bare $name] - $delay}]
    if {abs($residual) <= 3.0} continue
    set trim [balance_trim [expr {$residual / $tap_scale}] $stages [[$tap getMaster] getName]]
    lassign $trim masters count tap_master
    if {![llength $masters] && $count == 0 && $tap_master eq [[$tap getMaster] getName]} continue
    lappend plan [list $name $trim]
    incr added [llength $masters]
    incr removed $count
    lappend lines [format "%s %+.1f ps: %d stages laid, %d taken out, %s" $name $residual [llength $masters] $count $tap_master]
  }

  set report [open $report_file a]
  foreach line [list \
    [format "clock balance: sinks %.1f to %.1f ps at SS as extracted, skew %.1f ps" $earliest_all $latest_all \
      [expr {$latest_all - $earliest_all}]] \
    [format "clock balance: chains measure %.3f of their nominal delay, target %.1f ps without chains" $scale $target] \
    [format "clock balance: taps trimmed %d of %d, stages laid %d, taken out %d" [llength $plan] [llength $taps] $added $removed]] {
    puts $line
    puts $report $line
  }
  foreach line $lines {
    puts $report "  $line"
  }
  close $report
  return $plan
}

# Sets the planned trims. The ECO stage calls this inside the router's incremental mode, so that every net it
# creates or changes is routed with the repair's: a net made before that mode starts has no wire to take off and is
# not seen by the router, and three such stage nets were left unrouted (run signoff-09).
proc balance_apply {plan} {
  global block
  foreach item $plan {
    lassign $item name trim
    balance_set_chain [$block findInst $name] $trim
  }
}

# The tree's buffers and their output nets are dont-touch from the tree stage; they are freed for the change, with
# the nets that feed them, and held again as the tree stage left them.
proc balance_hold {state} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(trunk|branch|split|feed|tap|delay)_} [$inst getName]]} {
      $inst setDoNotTouch $state
      [[$inst findITerm Y] getNet] setDoNotTouch $state
      if {!$state} {
        [[$inst findITerm A] getNet] setDoNotTouch 0
      }
    }
  }
}
