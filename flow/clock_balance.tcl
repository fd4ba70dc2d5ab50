# Clock balance on the extraction, sourced by the ECO stage with the routed database read and its extraction annotated.
#
# The tree stage balances the core_clk taps on a global route of the tree alone, with the platform's layer values.
# Those hold within 7% on M7, where the tree's wires stay, but the routed wires still differ from their guides by a few
# ps a stage. Here the delay chain in front of each tap is set again from the extracted arrivals at SS. Each tap is
# taken as it would arrive without its chain, the latest of those is the target, and every tap is brought to it with
# the tree stage's mix of SLVT and LVT BUFx6f stages. A stage's delay is scaled by what the tap's own chain measures,
# or by the mean of all chains where the tap has none. A chain that changes is taken out and laid again; new stages
# take the place of the input pin they drive and are legalized with the repair's cells.

# Nominal stage delays at SS in the tree's chains, as in the tree stage (flow/cts.tcl).
set balance_unit {BUFx6f_ASAP7_75t_SL 14.2 BUFx6f_ASAP7_75t_L 17.0}

# SLVT stages with up to three LVT stages in their place, and an LVT tap buffer where that comes nearer, to within
# 3 ps of a delay in nominal ps. Returns the chain's masters and the tap buffer's master.
proc balance_chain {delay} {
  set best [list {} BUFx16f_ASAP7_75t_SL]
  set best_error [expr {abs($delay)}]
  foreach {tap_master tap_delay} {BUFx16f_ASAP7_75t_SL 0.0 BUFx16f_ASAP7_75t_L 5.5} {
    for {set lvt 0} {$lvt <= 3} {incr lvt} {
      set slvt [expr {max(0, int(round(($delay - $tap_delay - 17.0 * $lvt) / 14.2)))}]
      set error [expr {abs($delay - $tap_delay - 14.2 * $slvt - 17.0 * $lvt)}]
      if {$error < $best_error - 0.5} {
        set best_error $error
        set best [list [concat [lrepeat $lvt BUFx6f_ASAP7_75t_L] [lrepeat $slvt BUFx6f_ASAP7_75t_SL]] $tap_master]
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
      } elseif {[string match BUF* $master]} {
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
proc balance_set_chain {inst chain} {
  global block balance_index
  lassign $chain masters tap_master
  if {[[$inst getMaster] getName] ne $tap_master} {
    $inst swapMaster [[ord::get_db] findMaster $tap_master]
  }
  set removed 0
  foreach stage [balance_stages $inst] {
    set input [$inst findITerm A]
    set stage_net [$input getNet]
    set feed [[$stage findITerm A] getNet]
    $input disconnect
    [$stage findITerm A] disconnect
    [$stage findITerm Y] disconnect
    $input connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
    incr removed
  }
  foreach master [lreverse $masters] {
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
    $stage setDoNotTouch 1
    $output setDoNotTouch 1
    incr balance_index
  }
  return [list [llength $masters] $removed]
}

# Measures the tree and returns the plan: each tap whose chain changes, with its new list of stage masters. Nothing
# is changed here.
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
  set tap_lvt {}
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
    set lvt_tap [expr {[[$tap getMaster] getName] eq "BUFx16f_ASAP7_75t_L" ? 5.5 : 0.0}]
    dict set bare [$tap getName] [expr {$latest - $delay}]
    dict set tap_lvt [$tap getName] $lvt_tap
  }
  if {$nominal == 0.0} {
    error "clock balance: the tree has no delay stages to measure a stage by"
  }
  set scale [expr {$measured / $nominal}]
  set target 0.0
  dict for {tap time} $bare {
    set target [expr {max($target, $time)}]
  }

  # chains to set
  set plan {}
  set added 0
  set removed 0
  set lines {}
  foreach tap $taps {
    set name [$tap getName]
    lassign [dict get $chains $name] delay chain_nominal stages
    set tap_scale [expr {$chain_nominal > 0 ? $delay / $chain_nominal : $scale}]
    set chain [balance_chain [expr {($target - [dict get $bare $name]) / $tap_scale + [dict get $tap_lvt $name]}]]
    lassign $chain masters tap_master
    set before [lsort [lmap stage $stages {[$stage getMaster] getName}]]
    if {[lsort $masters] ne $before || $tap_master ne [[$tap getMaster] getName]} {
      lappend plan [list $name $chain]
      incr added [llength $masters]
      incr removed [llength $stages]
    }
    lappend lines [format "%s %d->%d stages, %s" $name [llength $stages] [llength $masters] $tap_master]
  }

  set report [open $report_file a]
  foreach line [list \
    [format "clock balance: sinks %.1f to %.1f ps at SS as extracted, skew %.1f ps" $earliest_all $latest_all \
      [expr {$latest_all - $earliest_all}]] \
    [format "clock balance: chains measure %.3f of their nominal delay, target %.1f ps without chains" $scale $target] \
    [format "clock balance: chains set again %d, stages laid %d, taken out %d" [llength $plan] $added $removed]] {
    puts $line
    puts $report $line
  }
  foreach line $lines {
    puts $report "  $line"
  }
  close $report
  return $plan
}

# Sets the planned chains. The ECO stage calls this inside the router's incremental mode, so that every net it
# creates or changes is routed with the repair's: a net made before that mode starts has no wire to take off and is
# not seen by the router, and three such stage nets were left unrouted (run signoff-09).
proc balance_apply {plan} {
  global block
  foreach item $plan {
    lassign $item name chain
    balance_set_chain [$block findInst $name] $chain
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
