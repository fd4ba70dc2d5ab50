set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $backend/views
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set nominal $views/sav_${corner}_nominal.lib

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $nominal

# ports and arcs of the nominal view
set source [open $nominal]
set lines [split [read $source] \n]
close $source
set ports {}
set arcs {}
set pin ""
set clock ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction] && $pin ne ""} {
    dict set ports $pin $direction
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type] && $clock ne ""} {
    if {$type ni {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge}} {
      error "view_derates: $pin has a $type arc from $clock, which this script does not adjust"
    }
    lappend arcs [list $pin $clock $type]
  }
}
puts "view_derates: [dict size $ports] ports, [llength $arcs] arcs in [file tail $nominal]"

# Both netlists are timed with the same port constraints, the sign-off driver on every input and the load and
# exceptions of the functional mode. Every input and output is timed from or to each clock of its arcs.
proc port_constraints {arcs} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]
  set_case_analysis 0 [get_ports scan_en]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
  set clocks {}
  foreach arc $arcs {
    lassign $arc port clock
    dict set clocks $port $clock 1
  }
  dict for {port related} $clocks {
    foreach clock [dict keys $related] {
      if {[dict get $::ports $port] eq "input"} {
        set_input_delay -add_delay -clock $clock 0 [get_ports $port]
      } else {
        set_output_delay -add_delay -clock $clock 0 [get_ports $port]
      }
    }
  }

  # reset exceptions of the functional mode
  # The resets go through a variable, because a braced list inside an exception command breaks the timer's search
  # for its source line.
  set resets [get_ports {core_rst_n mgmt_rst_n}]
  set_max_delay -ignore_clock_latency 1000 -from $resets
  set_false_path -hold -from $resets
}

# worst slack of every arc, edge and check
# A setup or hold arc is timed from the port to its clock, a clock-to-output arc both late and early.
proc arc_slacks {arcs} {
  set slacks {}
  foreach arc $arcs {
    lassign $arc port clock type
    set clock_edge [expr {[string match *_falling $type] || $type eq "falling_edge" ? "fall" : "rise"}]
    set sides [dict get {setup max hold min rising min_max falling min_max} [lindex [split $type _] 0]]
    foreach edge {rise fall} {
      foreach side [expr {$sides eq "min_max" ? {max min} : $sides}] {
        if {[string match *_edge $type]} {
          set path [find_timing_paths -${clock_edge}_from [get_clocks $clock] -${edge}_to [get_ports $port] \
            -path_delay $side]
        } else {
          set path [find_timing_paths -${edge}_from [get_ports $port] -${clock_edge}_to [get_clocks $clock] \
            -path_delay $side]
        }
        if {[llength $path] != 1} {
          error "view_derates: no $side path for a $edge edge at $port ($type $clock)"
        }
        dict set slacks [list $port $clock $type $edge $side] [get_property $path slack]
      }
    }
  }
  return $slacks
}

# nominal view in a top level
# The top is linked before the flat netlist is read, so that its instance takes the Liberty cell and not the module.
set buses {}
foreach port [dict keys $ports] {
  if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
    dict set buses $bus [expr {max($bit, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
    dict set directions $bus [dict get $ports $port]
  } else {
    dict set directions $port [dict get $ports $port]
  }
}
set declarations {}
set connections {}
foreach port [lsort [dict keys $directions]] {
  set width [expr {[dict exists $buses $port] ? " \[[dict get $buses $port]:0\]" : ""}]
  lappend declarations "  [dict get $directions $port]$width $port;"
  lappend connections ".$port\($port\)"
}
set top $views/view_derates_top.v
set output [open $top w]
puts $output "module view_derates_top ([join [lsort [dict keys $directions]] {, }]);"
puts $output [join $declarations \n]
puts $output "  sav u_sav ([join $connections {, }]);\nendmodule"
close $output
read_verilog $top
link_design view_derates_top
port_constraints $arcs
set start [clock seconds]
set view_slacks [arc_slacks $arcs]
puts "view_derates: nominal view timed in [expr {[clock seconds] - $start}] s"

# flat on the extracted parasitics
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_$corner.spef
port_constraints $arcs
set start [clock seconds]
set flat_slacks [arc_slacks $arcs]
puts "view_derates: flat netlist timed in [expr {[clock seconds] - $start}] s"

# late and early views
# Each arc moves by the amount the nominal view reads better than flat timing with the derates. The nominal view was
# timed with the derates on its own clock-to-output arcs, so those are scaled by the derate before the move, and the
# load slope carries the derate too. Setup and hold arcs are the same in both views. Transitions are not derated, and
# the clock tree paths stay nominal for clock tree synthesis at the top, which no timing check reads.
proc write_view {lines view_slacks flat_slacks view path} {
  set derate [dict get {late 1.05 early 0.95} $view]
  set name [file rootname [file tail $path]]
  set output [open $path w]
  puts $output "/* $name: timing view of sav written by flow/view_derates.tcl from the output of write_timing_model"
  puts $output "   (flow/views.tcl). The arcs carry the derates of the functional mode, 0.95 early and 1.05 late, measured"
  puts $output "   arc by arc against flat timing of the routed block. Time the instance of sav with a derate of 1.0. */"
  set pin ""
  set clock ""
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set table constraint
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table cell
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table transition
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $clock ne ""
              && $table ne "transition"} {
      set side [expr {$table eq "cell" ? ($view eq "late" ? "max" : "min") : ([string match setup_* $type] ? "max" : "min")}]
      set key [list $pin $clock $type $edge $side]
      set better [expr {[dict get $view_slacks $key] - [dict get $flat_slacks $key]}]
      set adjusted {}
      foreach value [split $values ,] {
        if {$table eq "constraint"} {
          lappend adjusted [format %.5f [expr {$value + $better}]]
        } elseif {$view eq "late"} {
          lappend adjusted [format %.5f [expr {$derate * $value + $better}]]
        } else {
          lappend adjusted [format %.5f [expr {$derate * $value - $better}]]
        }
      }
      set line $head[join $adjusted ,]$tail
    }
    puts $output $line
  }
  close $output
}

foreach view {late early} {
  write_view $lines $view_slacks $flat_slacks $view $views/sav_${corner}_$view.lib
}

# moves by arc and by kind of arc
set moves {}
dict for {key flat} $flat_slacks {
  lassign $key port clock type edge side
  set better [expr {[dict get $view_slacks $key] - $flat}]
  puts [format "view_derates: %-16s %-8s %-12s %-4s %-3s nominal view %9.2f flat %9.2f ps" $port $clock $type $edge \
    $side [dict get $view_slacks $key] $flat]
  dict lappend moves "$type $side" $better
}
dict for {kind values} $moves {
  puts [format "view_derates: %-20s %4d arcs, nominal view better than flat by %.1f to %.1f ps" $kind \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
