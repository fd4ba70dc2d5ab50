# Hold pass of the ECO stage, on the extraction of the rerouted wires
# The ECO stage repairs hold with a 15 ps margin on the extraction of the routing stage's wires and then routes the nets
# that it changed, which moves the hold slack of short paths: in run signoff-09, after a reroute of every signal net,
# the worst hold at FF came out at +0.3 ps, under the 5 ps kept inside the block for flat chip timing. This pass reads
# the extraction of the rerouted wires (flow/extract.tcl, in a session of its own, with the rules that the finishing
# stage and sign-off use), repairs slew with the scan enable free and hold in both modes to its margin, and routes again
# only the nets that the new cells changed (flow/eco_route.tcl). When nothing needs repair, the database is written on
# unchanged.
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
read_db $backend/eco_routed.odb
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
read_spef -corner slow $backend/eco_routed.spef
read_spef -corner fast $backend/eco_routed.spef

# The margin keeps 5 ps for flat chip timing and 3 ps for the change that the route of the new cells' nets brings;
# on signoff-09's ECO database the pass repaired the worst hold at FF from 0.3 ps to 8.4 ps, and the finishing stage's
# extraction read the same 8.4 ps (run hold-01).
set hold_margin 8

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

# worst hold of both modes at both corners, and setup, in ps
proc report_slack {label} {
  global backend
  set report [open $backend/hold_report.txt a]
  set worst_hold 1e9
  foreach mode {func shift} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
      set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      set line [format "%-8s %-5s %-4s setup WNS %7.1f ps  hold WNS %7.1f ps" $label $mode $corner $setup $hold]
      puts $line
      puts $report $line
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set line [format "%-8s slew violations %d, capacitance violations %d" $label [slew_violations] \
    [sta::max_capacitance_violation_count]]
  puts $line
  puts $report $line
  close $report
  return $worst_hold
}

file delete $backend/hold_report.txt
if {[report_slack before] >= $hold_margin && [slew_violations] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "no hold slack under $hold_margin ps and no slew or capacitance violation; the database is kept as it is"
  write_db $backend/eco.odb
  write_def $backend/eco.def
  exit
}

# load split
# A net driven by a buffer whose extracted slew breaks the limit gets a second buffer of the same cell,
# driven from the same input, for the half of its loads on the far side along the longer side of their box, placed
# at their centre. repair_design does not do this here: it reads no wire parasitics in this session, so on the
# routing trial of the fourth tree it found the scan-enable net of 44 loads that reached 19 clock gate clones at up
# to 348 ps against 320 ps, and left it as it was (run clock-05). A net with another driver is listed and left to
# the finishing stage's check.
proc slew_violating_nets {block} {
  global backend
  free_scan_enable
  set file $backend/hold_slew.txt
  utl::redirectFileBegin $file
  report_check_types -max_slew -violators
  utl::redirectFileEnd
  set_case_analysis 0 [get_ports scan_en]
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      # the timer prints instance names without the escapes that the database keeps on brackets
      set slash [string last / $pin_name]
      if {$slash < 0} {
        puts "load split: port $pin_name is left to the finishing stage's check"
        continue
      }
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        puts "load split: no instance $inst_name in the database"
        exit 1
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  return [dict values $nets]
}

proc split_loads {block nets} {
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      puts "load split: net [$net getName] has no buffer driver and is left as it is"
      continue
    }
    set master [[$driver getInst] getMaster]
    set input [[[$driver getInst] findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set cell [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
      }
    }
    if {[llength $loads] < 2} {
      puts "load split: net [$net getName] has fewer than two loads and is left as it is"
      continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set drive_xy [[$driver getInst] getLocation]
    set drive_at [lindex $drive_xy [expr {$axis - 1}]]
    set loads [lsort -real -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    # the half farther from the present driver moves
    set low_mean 0.0
    foreach load $low { set low_mean [expr {$low_mean + [lindex $load $axis]}] }
    set high_mean 0.0
    foreach load $high { set high_mean [expr {$high_mean + [lindex $load $axis]}] }
    set low_mean [expr {$low_mean / [llength $low]}]
    set high_mean [expr {$high_mean / [llength $high]}]
    if {abs($high_mean - $drive_at) >= abs($low_mean - $drive_at)} {
      set far $high
    } else {
      set far $low
    }
    set name [$net getName]_split
    set new_net [odb::dbNet_create $block $name]
    set new_inst [odb::dbInst_create $block $master [[$driver getInst] getName]_split]
    [$new_inst findITerm A] connect $input
    [$new_inst findITerm Y] connect $new_net
    set x 0.0
    set y 0.0
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    $new_inst setLocation [expr {int($x / [llength $far])}] [expr {int($y / [llength $far])}]
    $new_inst setPlacementStatus PLACED
    puts "load split: net [$net getName], [llength $loads] loads, [llength $far] moved to [$new_inst getName] ([$master getName])"
    incr count
  }
  return $count
}

# repair
# The reroute of the ECO stage moves the slew of long nets as well as hold, so slew is repaired here too, with the scan
# enable free, first by the load split above and then by repair_design for what it can see, then hold in the shift
# mode and in the functional mode, as sign-off checks both.
set old_masters [eco_masters $block]
set old_connections [eco_connections $block]
remove_fillers
global_route -start_incremental -allow_congestion
puts "load split: [split_loads $block [slew_violating_nets $block]] nets"
free_scan_enable
repair_design -slew_margin 5 -cap_margin 5
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 15
report_slack repaired
set changed [eco_legalize $block $old_masters]

# route of the changed nets
# Kept nets whose wire meets a pin away from its access points lose their wires too, as in the ECO stage's route.
set touched [eco_changed_nets $block $old_connections $changed]
set off_access [off_access_nets $block]
puts "kept nets meeting a pin away from its access points: [llength $off_access], clock nets\
  [clock_net_count $off_access]"
set touched [lsort -unique [concat $touched $off_access]]
puts "nets rerouted: [llength $touched] of [llength [$block getNets]] ([unroute $touched] had wires),\
  clock nets [clock_net_count $touched]"
global_route -end_incremental -allow_congestion -congestion_report_file $backend/hold_congestion.rpt
eco_detailed_route $block $backend/hold_drc.rpt $backend/hold_failed.odb

# antennas
set antenna_violations [check_antennas -report_file $backend/hold_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  exit 1
}

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

write_db $backend/eco.odb
write_def $backend/eco.def
