# hold and delay cells against BUFx2 on a scan input, and the scan flops' own hold budget
# usage: WORK=... OUT=... sta -exit scripts/delay_cells.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(WORK)
file mkdir $work

set delay_cells {}
foreach vt {R L} {
  foreach base {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
    lappend delay_cells ${base}_ASAP7_75t_$vt
  }
}
set flop_types {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set load_flop SDFHx1_ASAP7_75t_L

# Each stage drives its scan input through 5 um of wire at the platform's signal wire capacitance, 0.173 fF/um.
set wire_um 5.0
set wire_ff [expr {$wire_um * 0.173323}]
set input_slews {ff 10 ss 20}
set clock_slew 12

# netlist
set ports {clk scan_en d}
set body {}
set index 0
foreach cell $delay_cells {
  lappend ports in_$index
  lappend body "  $cell cell_$index (.A(in_$index), .Y(stage_$index));"
  lappend body "  $load_flop load_$index (.CLK(clk), .D(d), .SE(scan_en), .SI(stage_$index), .QN());"
  incr index
}
set index 0
foreach flop $flop_types {
  lappend body "  $flop launch_$index (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(hop_$index));"
  lappend body "  $flop capture_$index (.CLK(clk), .D(d), .SE(scan_en), .SI(hop_$index), .QN());"
  incr index
}
lappend body "  $load_flop launch_bare (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(hop_bare));"
lappend body "  $load_flop capture_bare (.CLK(clk), .D(d), .SE(scan_en), .SI(hop_bare), .QN());"
set netlist [open $work/delay_cells.v w]
puts $netlist "module delay_cells ([join $ports {, }]);"
puts $netlist "  input [join $ports {, }];"
puts $netlist [join $body "\n"]
puts $netlist "endmodule"
close $netlist

# libraries of both corners
define_corners ff ss
foreach {corner tag} {ff FF ss SS} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
read_verilog $work/delay_cells.v
link_design delay_cells

# constraints as in the shift mode
create_clock -name clk -period 10000 [get_ports clk]
set_clock_transition $clock_slew [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {in_* d}]
foreach net [get_nets {stage_* hop_*}] {
  if {[get_full_name $net] ne "hop_bare"} {
    set_load $wire_ff $net
  }
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc path_to {pin transition corner side} {
  set paths [find_timing_paths -path_delay $side -${transition}_to [get_pins $pin] -scenes $corner]
  if {[llength $paths] != 1} {
    fail "no $side path to $pin ($transition, $corner)"
  }
  return [lindex $paths 0]
}

proc stage_delay {pin transition corner} {
  return [expr {1e12 * [[path_to $pin $transition $corner max] data_arrival_time]}]
}

proc cell_area {cell} {
  set cells [get_lib_cells -quiet */$cell]
  if {[llength $cells] == 0} {
    fail "no library cell $cell"
  }
  return [get_property [lindex $cells 0] area]
}

proc pin_capacitance {pin} {
  set pins [get_lib_pins -quiet */$pin]
  if {[llength $pins] == 0} {
    fail "no library pin $pin"
  }
  return [get_property [lindex $pins 0] capacitance]
}

set out [open $::env(OUT) w]
puts $out "# ASAP7 NLDM, each stage driving one $load_flop SI pin and $wire_um um of wire ([format %.2f $wire_ff] fF)"
puts $out "# input slew [dict get $input_slews ff] ps at FF and [dict get $input_slews ss] ps at SS, delays in ps without derate"
puts $out [join {cell area_um2 a_cap_fF ff_rise ff_fall ss_rise ss_fall ff_ps_per_um2} "\t"]

# delay cells
set delays {}
foreach corner {ff ss} {
  set_input_transition [dict get $input_slews $corner] [get_ports in_*]
  set index 0
  foreach cell $delay_cells {
    foreach transition {rise fall} {
      dict set delays $cell $corner $transition [stage_delay load_$index/SI $transition $corner]
    }
    incr index
  }
}
foreach cell $delay_cells {
  set area [cell_area $cell]
  set ff_min [expr {min([dict get $delays $cell ff rise], [dict get $delays $cell ff fall])}]
  puts $out [join [list $cell [format %.4f $area] [format %.3f [pin_capacitance $cell/A]] \
    [format %.1f [dict get $delays $cell ff rise]] [format %.1f [dict get $delays $cell ff fall]] \
    [format %.1f [dict get $delays $cell ss rise]] [format %.1f [dict get $delays $cell ss fall]] \
    [format %.0f [expr {$ff_min / $area}]]] "\t"]
}

# scan flops at FF
# A hop between two flops of one type on an ideal clock gives clock to QN and the SI hold time by the edge of the
# data, and with the shift mode's uncertainty and early derate the hold slack of a hop without skew.
puts $out ""
puts $out "# scan flops at FF, clock slew $clock_slew ps, QN driving the next flop's SI and $wire_um um of wire"
puts $out "# hop_slack: hold slack of a hop without skew, with 8 ps uncertainty and 0.95 early derate"
puts $out [join {flop area_um2 si_cap_fF clock_to_qn_rise clock_to_qn_fall si_hold_rise si_hold_fall hop_slack} "\t"]
set hops {}
foreach derate {1.0 0.95} {
  set_timing_derate -early $derate
  set index 0
  foreach flop [concat $flop_types [list bare]] {
    set capture [expr {$flop eq "bare" ? "capture_bare" : "capture_$index"}]
    foreach transition {rise fall} {
      set path_end [path_to $capture/SI $transition ff min]
      if {$derate == 1.0} {
        dict set hops $flop $transition arrival [expr {1e12 * [$path_end data_arrival_time]}]
        dict set hops $flop $transition hold [expr {1e12 * [$path_end margin]}]
      } else {
        dict set hops $flop $transition slack [expr {1e12 * [$path_end slack]}]
      }
    }
    incr index
  }
}
foreach flop [concat $flop_types [list bare]] {
  set cell [expr {$flop eq "bare" ? $load_flop : $flop}]
  set label [expr {$flop eq "bare" ? "$cell (no wire)" : $cell}]
  puts $out [join [list $label [format %.4f [cell_area $cell]] [format %.3f [pin_capacitance $cell/SI]] \
    [format %.1f [dict get $hops $flop rise arrival]] [format %.1f [dict get $hops $flop fall arrival]] \
    [format %.1f [dict get $hops $flop rise hold]] [format %.1f [dict get $hops $flop fall hold]] \
    [format %.1f [expr {min([dict get $hops $flop rise slack], [dict get $hops $flop fall slack])}]]] "\t"]
}
close $out
