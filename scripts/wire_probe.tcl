# usage: PROBE_DB=.../route.odb OUT_DIR=... NUM_CORES=3 openroad -exit scripts/wire_probe.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

create_ndr -name wide_line -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set source_net [$block findNet clknet_trunk_0]
$source_net setDoNotTouch 0

# chains along the north and east edges
# Each chain is an L from (x0, y0) east to x1 and then south to y1, with its stages evenly spaced. Its nets are named
# apart from its instances, since a SPEF whose net and instance names clash loses the nets' parasitics.
proc line_points {x0 y0 x1 y1 spacing} {
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / $spacing))}]
  set points {}
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $run} {
      lappend points [list [expr {$x0 + $along}] $y0]
    } else {
      lappend points [list $x1 [expr {$y0 - ($along - $run)}]]
    }
  }
  return $points
}
global_route -start_incremental -allow_congestion
set old {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend old $inst
  }
}
set lines {}
foreach {name ndr spacing y_offset x_end} {min100 none 100 0 387.5 wide100 wide_line 100 1.5 388.5 wide140 wide_line 140 3.0 389.5} {
  set chain {}
  set net $source_net
  set index 0
  foreach point [line_points 112.0 [expr {306.0 - $y_offset}] $x_end 20.0 $spacing] {
    lassign $point x y
    set inst [odb::dbInst_create $block $master probe_${name}_$index]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block probe_net_${name}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    if {$ndr ne "none"} {
      $net setNonDefaultRule [$block findNonDefaultRule $ndr]
    }
    lappend chain $inst
    incr index
  }
  lappend lines [list $name $chain]
}
detailed_placement
foreach inst $old {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $out_dir/probe_drc.rpt
puts "markers: [detailed_route_num_drvs]"
write_db $out_dir/probe.odb

# extraction and timing at SS
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/probe.spef
read_spef $out_dir/probe.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null
proc arrival {name} {
  set pin [sta::find_pin $name]
  set latest -1.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set latest [expr {max($latest, 1e12 * [$path arrival])}]
  }
  $paths finish
  return $latest
}

# stage delays and the wire of each stage by layer
source [file join [file dirname [info script]] net_layers.tcl]
set report [open $out_dir/probe.txt w]
set failed 0
foreach line $lines {
  lassign $line name chain
  set previous {}
  set total_delay 0.0
  set total_length 0.0
  foreach inst $chain {
    lassign [[$inst findITerm A] getAvgXY] found x y
    set time [arrival [$inst getName]/A]
    set slew [get_property [get_pins [$inst getName]/A] slew_max_rise]
    if {$previous ne ""} {
      lassign $previous px py ptime
      set length [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set delay [expr {$time - $ptime}]
      set total_delay [expr {$total_delay + $delay}]
      set total_length [expr {$total_length + $length}]
      puts $report [format "%-10s %-22s wire %6.1f um  delay %5.1f ps  slew at input %5.1f ps  %.3f ps/um" $name \
        [$inst getName] $length $delay $slew [expr {$delay / $length}]]
    }
    set previous [list $x $y $time]
  }
  puts $report [format "%-10s total %6.1f um  %6.1f ps  %.3f ps/um" $name $total_length $total_delay \
    [expr {$total_delay / $total_length}]]
  foreach inst [lrange $chain 0 end-1] {
    lassign [net_layer_line [[$inst findITerm Y] getNet]] passed text
    puts $report $text
    if {!$passed} {
      incr failed
    }
  }
}
close $report
if {$failed} {
  puts "FAIL probe nets without a wire or with under half their pin distance: $failed"
  exit 1
}
