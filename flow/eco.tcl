set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# corners
define_corners slow fast
set sram_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
read_db $backend/final.odb
set block [ord::get_db_block]
source flow/eco_route.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# parasitics
# The routed database is extracted in a session of its own before this one (flow/extract.tcl), so that this session
# keeps the router's minimum-area patches on the wires it does not reroute.
proc read_parasitics {} {
  global backend
  read_spef -corner slow $backend/final.spef
  read_spef -corner fast $backend/final.spef
}

# The scan enable is constant in both modes, so its own tree is only seen with the enable free.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 300 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_min_delay 0 -from [get_ports scan_en]
}

proc slew_violations {} {
  free_scan_enable
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

proc report_violations {label} {
  global backend
  set report [open $backend/eco_report.txt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %-5s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $line
    puts $report $line
  }
  set_case_analysis 1 [get_ports scan_en]
  foreach corner {slow fast} {
    set line [format "%-6s %-5s shift mode hold WNS %7.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
    puts $line
    puts $report $line
  }
  set_case_analysis 0 [get_ports scan_en]
  set line [format "%-6s slew violations %d, capacitance violations %d" $label \
    [slew_violations] [sta::max_capacitance_violation_count]]
  puts $line
  puts $report $line
  close $report
}

# Slack under the margins counts as a violation, because sign-off's extraction has read hold up to 11.5 ps worse
# than this one (run eco-02).
# setup at SS keeps the 15 ps floor and the up to 3 ps by which sign-off's extraction differs from the flow's
set setup_margin 18
set hold_margin 15
proc violations {} {
  global setup_margin hold_margin
  set count [expr {(1e12 * [sta::worst_slack_cmd max] < $setup_margin) + (1e12 * [sta::worst_slack_cmd min] < $hold_margin) +
    [slew_violations] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 1 [get_ports scan_en]
  incr count [expr {1e12 * [sta::worst_slack_cmd min] < $hold_margin}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# insertion and skew of core_clk at the flops and SRAMs, as the clock check measures them
# After the balance, the nets that it changed have no extraction until they are routed.
proc report_clock {label} {
  global block backend
  sta::worst_slack_cmd max
  set latest {}
  set earliest {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set pin [sta::find_pin "[$inst getName]/CLK"]
    } elseif {[$master isBlock]} {
      set pin [sta::find_pin "[$inst getName]/clk"]
    } else {
      continue
    }
    if {$pin eq "NULL" || $pin eq ""} continue
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> corner]} {
        set time [expr {1e12 * [$path arrival]}]
        if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
          dict set times $corner $time
        }
      }
    }
    $paths finish
    dict for {corner time} $times {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
        dict set earliest $corner $time
      }
    }
  }
  set report [open $backend/eco_report.txt a]
  foreach corner {slow fast} {
    set line [format "%-8s %-5s clock insertion %6.1f ps  skew %6.1f ps" $label $corner [dict get $latest $corner] \
      [expr {[dict get $latest $corner] - [dict get $earliest $corner]}]]
    puts $line
    puts $report $line
  }
  close $report
}

file delete $backend/eco_report.txt
read_parasitics
report_violations before
report_clock before

# cells, connections and clock wires before the clock balance and repair
set old_masters [eco_masters $block]
set old_connections [eco_connections $block]
set old_clock_wires [clock_wires $block]

# clock balance on the extraction (flow/clock_balance.tcl), planned here and applied in the router's incremental mode
source flow/clock_balance.tcl
set balance_plan [balance_clock $backend/eco_report.txt]

if {[llength $balance_plan] == 0 && [violations] == 0} {
  puts "the routed database has no violations and is kept as it is, with its supply pins connected"
  connect_supplies
  write_db $backend/eco_routed.odb
  exit
}
utl::redirectFileAppendBegin $backend/eco_report.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
utl::redirectFileEnd

# repair
# Slew is repaired with the scan enable free, so that its tree reaches every clock gate's and flop's test enable
# within the limit. Its margin of 15% covers the reroute that follows: after a repair with a 5% margin, the test
# enables of two gates' clones read up to 333 ps against the limit of 320 ps (run signoff-06). Setup is repaired in
# functional mode, and hold in the shift mode and then in functional mode, as sign-off checks both. Congestion is
# allowed from the start of the incremental mode, as in the routing stage (run signoff-07).
remove_fillers
global_route -start_incremental -allow_congestion
balance_hold 0
balance_apply $balance_plan
balance_hold 1
report_clock balanced

# The port budgets count from the mean clock arrival, which the balance moves.
if {[llength $balance_plan]} {
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
}
free_scan_enable
repair_design -slew_margin 15 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 15

set changed [eco_legalize $block $old_masters]

# reroute
# Only the nets that the balance and the repair changed lose their wires, with those of the routing stage's own
# markers and the few that meet a pin away from its access points. Every other net keeps its wires, clock nets
# included, so that the balance measured on their extraction holds after the route and a later change can keep to the
# metal. On release 1.0's routed database this routed 1,918 nets to no marker in seven passes (run eco-05).
# ECO_ROUTE=full takes the wires off every signal net instead. When the incremental route stops the stage, its route
# is first resumed in a fresh session on the nets of its markers (flow/eco_resume.tcl); the full route is the last
# fallback, and it gives up the kept clock wires.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$route_mode ni {full incremental}} {
  puts "ECO_ROUTE must be full or incremental, not $route_mode"
  exit 1
}

set touched [eco_changed_nets $block $old_connections $changed]

# The nets of markers that the routing stage left are rerouted too, since an incremental route does not touch them.
set marker_file [open $backend/route_drc.rpt]
foreach line [split [read $marker_file] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
close $marker_file

# Kept nets whose wire meets a pin away from its access points are rerouted too, because a pass that rips one of
# them up can stop the route on DRT-1231 (flow/eco_route.tcl).
set off_access [off_access_nets $block]
puts "kept nets meeting a pin away from its access points: [llength $off_access], clock nets\
  [clock_net_count $off_access]"
lappend touched {*}$off_access

if {$route_mode eq "full"} {
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
set unrouted [unroute $touched]
set signal_nets [llength [lsearch -all -not [lmap net [$block getNets] {$net isSpecial}] 1]]
set clock_nets [llength [lsearch -all [lmap net [$block getNets] {$net getSigType}] CLOCK]]
puts "nets rerouted: [llength $touched] of $signal_nets signal nets ($unrouted had wires),\
  clock nets [clock_net_count $touched] of $clock_nets"
global_route -end_incremental -allow_congestion -congestion_report_file $backend/eco_congestion.rpt
write_db $backend/eco_global_route.odb

eco_detailed_route $block $backend/eco_drc.rpt $backend/eco_failed.odb

# Clock nets that the stage kept can still be ripped up by the router where they share a marker with a changed net.
set skipped {}
foreach net $touched {
  dict set skipped [$net getName] 1
}
foreach name [dict keys $old_clock_wires] {
  if {[$block findNet $name] eq "NULL"} {
    dict set skipped $name 1
  }
}
set kept [llength [lmap name [dict keys $old_clock_wires] {expr {[dict exists $skipped $name] ? [continue] : $name}}]]
set moved [clock_wires_changed $block $old_clock_wires $skipped]
puts "clock nets kept: $kept, rerouted by the router all the same: [llength $moved] [lrange $moved 0 9]"

# antennas
set antenna_violations [check_antennas -report_file $backend/eco_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  exit 1
}

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

write_db $backend/eco_routed.odb

# The hold pass (flow/hold.tcl) repairs hold again on the extraction of these wires; the timing after it is reported by
# the finishing stage, on its own extraction.
