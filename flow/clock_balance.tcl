# Clock balance on the extraction, sourced by the ECO stage with the routed database read and its extraction annotated.
#
# The tree stage balances the core_clk taps on a global route of the tree. That estimate reads the trunk and feed
# wires at about twice the delay that the extraction of the routed wires gives (run route-04: a 97 um M4 feed reads
# 15 fF against the estimate's 18 fF plus, and 6 to 7 fF where it runs clear of other wires; 19.5 ohm/um in both),
# and the error grows with the length of each tap's feed. On route-04's routed database the tap inputs came 1.9 to
# 74.1 ps earlier than at global route, and one tap 10.7 ps later, so a tree balanced to 39.7 ps read 122.4 ps of skew
# at SS. Below the taps the two agree within 13 ps.
#
# Here the delay stages in front of each tap and level-1 buffer are set again from the extracted arrivals at SS. Each
# group of sinks (the sinks below a level-1 buffer, or below a tap without one) is taken as it would arrive without
# its delay stages, the latest of those is the target, and every group is brought to it with stages of the size the
# tree stage uses: first in front of its tap, by the deficit of the tap's latest group, then in front of each level-1
# buffer by what remains. A stage's delay is the mean of the stages already in front of that tap or buffer, or of all
# stages in the tree where it has none. New stages take the place of the input pin they drive and are legalized with
# the repair's cells; removed stages are destroyed with their nets.

set balance_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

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
proc balance_set_stages {inst count} {
  global block balance_master balance_index
  set stages [balance_stages $inst]
  set added 0
  set removed 0
  for {set have [llength $stages]} {$have < $count} {incr have} {
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    set name clkbuf_delay_eco_$balance_index
    set stage [odb::dbInst_create $block $balance_master $name]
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
    incr added
  }
  for {} {$have > $count} {incr have -1} {
    set input [$inst findITerm A]
    set stage [[[$input getNet] getFirstOutput] getInst]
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
  return [list $added $removed]
}

# Measures the tree and returns the plan: each tap or level-1 buffer whose count of delay stages changes, with its new
# count. Nothing is changed here.
proc balance_clock {report_file} {
  global block
  sta::worst_slack_cmd max

  # taps and their groups
  set tap_groups {}
  set levels {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_tap_\d+$} $name]} {
      dict set tap_groups $name {}
    } elseif {[regexp {^clkbuf_level_(\d+)_\d+$} $name -> tap]} {
      dict lappend levels clkbuf_tap_$tap $name
    }
  }
  if {![dict size $tap_groups]} {
    error "clock balance: the database has no clock taps"
  }
  foreach tap [dict keys $tap_groups] {
    dict set tap_groups $tap [expr {[dict exists $levels $tap] ? [dict get $levels $tap] : [list $tap]}]
  }

  # arrivals as extracted, and as they would be without delay stages
  set stage_count 0
  set stage_delay 0.0
  set chains {}
  set bare {}
  set latest_all 0.0
  set earliest_all 1e9
  dict for {tap groups} $tap_groups {
    set tap_inst [$block findInst $tap]
    set tap_stages [balance_stages $tap_inst]
    set tap_delay [balance_chain_delay $tap_inst $tap_stages]
    dict set chains $tap [list $tap_delay [llength $tap_stages]]
    incr stage_count [llength $tap_stages]
    set stage_delay [expr {$stage_delay + $tap_delay}]
    foreach group $groups {
      set group_delay 0.0
      if {$group ne $tap} {
        set group_inst [$block findInst $group]
        set group_stages [balance_stages $group_inst]
        set group_delay [balance_chain_delay $group_inst $group_stages]
        dict set chains $group [list $group_delay [llength $group_stages]]
        incr stage_count [llength $group_stages]
        set stage_delay [expr {$stage_delay + $group_delay}]
      }
      set latest 0.0
      foreach sink [balance_sinks [[[$block findInst $group] findITerm Y] getNet]] {
        set time [balance_arrival $sink]
        set latest [expr {max($latest, $time)}]
        set earliest_all [expr {min($earliest_all, $time)}]
      }
      set latest_all [expr {max($latest_all, $latest)}]
      dict set bare $group [expr {$latest - $tap_delay - $group_delay}]
    }
  }
  if {$stage_count == 0} {
    error "clock balance: the tree has no delay stages to measure a stage by"
  }
  set stage [expr {$stage_delay / $stage_count}]
  # a chain's own stages give its stage delay; a chain without stages takes the mean
  set stage_of {}
  dict for {name chain} $chains {
    lassign $chain delay count
    dict set stage_of $name [expr {$count > 0 ? $delay / $count : $stage}]
  }
  set target 0.0
  dict for {group time} $bare {
    set target [expr {max($target, $time)}]
  }

  # stages to set
  set plan {}
  set added 0
  set removed 0
  set lines {}
  dict for {tap groups} $tap_groups {
    set tap_bare 0.0
    foreach group $groups {
      set tap_bare [expr {max($tap_bare, [dict get $bare $group])}]
    }
    set tap_stage [dict get $stage_of $tap]
    set tap_count [expr {max(0, int(round(($target - $tap_bare) / $tap_stage)))}]
    set tap_inst [$block findInst $tap]
    set before [llength [balance_stages $tap_inst]]
    if {$tap_count != $before} {
      lappend plan [list $tap $tap_count]
    }
    incr added [expr {max(0, $tap_count - $before)}]
    incr removed [expr {max(0, $before - $tap_count)}]
    set line [format "%s %d->%d" $tap $before $tap_count]
    if {$groups ne [list $tap]} {
      foreach group $groups {
        set remaining [expr {$target - [dict get $bare $group] - $tap_count * $tap_stage}]
        set count [expr {max(0, int(round($remaining / [dict get $stage_of $group])))}]
        set group_inst [$block findInst $group]
        set before [llength [balance_stages $group_inst]]
        if {$count != $before} {
          lappend plan [list $group $count]
        }
        incr added [expr {max(0, $count - $before)}]
        incr removed [expr {max(0, $before - $count)}]
        append line [format " %s:%d->%d" [string range $group 13 end] $before $count]
      }
    }
    lappend lines $line
  }

  set report [open $report_file a]
  foreach line [list \
    [format "clock balance: sinks %.1f to %.1f ps at SS as extracted, skew %.1f ps" $earliest_all $latest_all \
      [expr {$latest_all - $earliest_all}]] \
    [format "clock balance: %d delay stages of %.1f ps mean, target %.1f ps without stages" $stage_count $stage $target] \
    [format "clock balance: stages to add %d, to remove %d" $added $removed]] {
    puts $line
    puts $report $line
  }
  foreach line $lines {
    puts $report "  $line"
  }
  close $report
  return $plan
}

# Sets the planned stage counts. The ECO stage calls this inside the router's incremental mode, so that every net it
# creates or changes is routed with the repair's: a net made before that mode starts has no wire to take off and is
# not seen by the router, and three such stage nets were left unrouted (run signoff-09).
proc balance_apply {plan} {
  global block
  foreach item $plan {
    lassign $item name count
    balance_set_stages [$block findInst $name] $count
  }
}

# The tree's buffers and their output nets are dont-touch from the tree stage; they are freed for the change, with
# the nets that feed them, and held again as the tree stage left them.
proc balance_hold {state} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(trunk|branch|feed|tap|delay)_} [$inst getName]]} {
      $inst setDoNotTouch $state
      [[$inst findITerm Y] getNet] setDoNotTouch $state
      if {!$state} {
        [[$inst findITerm A] getNet] setDoNotTouch 0
      }
    }
  }
}
