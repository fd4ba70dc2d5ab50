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
read_db $backend/scan.odb
set block [ord::get_db_block]

# The scan enable stays free in the flow, as in placement, so that hold repair sees the stitched shift paths.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 300 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_min_delay 0 -from [get_ports scan_en]
}
read_sdc constraints/func.sdc
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# The platform estimates clock wires at 51 ohm/um, while M5, the middle of the tree's layers, has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# They are taken off core_clk for the tree builder, which would otherwise put them on a tree of their own, and are hung on
# the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clock_pins $inst [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [dict size $sram_clock_pins]"

# tree
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# SRAM clock pins onto the register tree
# Each SRAM gets a strong buffer on a net of the ungated core_clk tree, which drives the wire to a small buffer beside the
# SRAM's 25 fF clock pin. The nearest leaf is no tap for the outer columns, whose SRAMs lie 130 to 180 um from any
# ungated register, so the tap is chosen by its arrival: the tap's arrival, the two buffers and the wire (Elmore, M5)
# should match the mean arrival at the leaves. A tap takes at most two SRAMs.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

proc slow_arrival {pin_name} {
  set arrival 0.0
  set paths [[lindex [[sta::find_pin $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set arrival [expr {max($arrival, 1e12 * [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set taps {}
set leaf_total 0.0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match BUF*_SL [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} continue
  set arrival [slow_arrival [$inst getName]/Y]
  set points {}
  set leaf 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf 1
    }
  }
  if {$leaf} {
    set leaf_total [expr {$leaf_total + $arrival}]
    incr leaf_count
  }
  lappend taps [list $net $arrival $points]
}
set target [expr {$leaf_total / $leaf_count}]
puts [format "ungated tree nets: %d, mean leaf arrival at SS %.1f ps" [llength $taps] $target]

set wire_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set buffer_delay 55.0
set elmore [expr {0.5 * 19.3 * 0.1716 * 1e-3}]
proc clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set sram_count {}
dict for {sram original} $sram_clock_pins {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e12
  foreach tap $taps {
    lassign $tap net arrival points
    if {[dict exists $sram_count $net] && [dict get $sram_count $net] >= 2} continue
    set distance 1e12
    foreach point $points {
      lassign $point x y
      set here [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$here < $distance} {
        set distance $here
        set place $point
      }
    }
    set estimate [expr {$arrival + $buffer_delay + $elmore * $distance * $distance}]
    set error [expr {abs($estimate - $target) + 0.05 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $place $distance $estimate]
    }
  }
  lassign $best net place distance estimate
  dict incr sram_count $net
  set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]
  set wire [clock_buffer $wire_master clkbuf_sram_wire_$name {*}$place $net]
  $pin connect [clock_buffer $pin_master clkbuf_sram_pin_$name $pin_x $pin_y $wire]
  puts [format "%-45s %s -> %s, %.1f um, estimate %.1f ps" [$sram getName] $original [$net getName] $distance $estimate]
}
detailed_placement
write_db $backend/cts_tree.odb

# trunk rule
# Nets that drive only tree buffers form the trunk, and take double width and spacing on the clock layers.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match BUF*_SL [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$loads && $loads == $buffers} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk
  }
}
puts "trunk nets: $trunk"

# constraints after the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

# repair at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
write_db $backend/cts.odb

# reports
# Reports are in the functional mode, with the scan enable held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report [open $backend/cts_report.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report
utl::redirectFileAppendBegin $backend/cts_report.txt
report_design_area
report_cell_usage
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $backend/cts_worst_paths.txt
