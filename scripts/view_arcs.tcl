# port arcs read through the late and early timing views and flat, with the derates, at one corner
# usage: BUILD_BACKEND=... CORNER=slow|fast [VIEW_LATE=... VIEW_EARLY=...] [LIMIT_PS=...] [RESULT=...] sta -exit scripts/view_arcs.tcl
# With LIMIT_PS, an arc that reads better through the views than flat, or worse by more than the limit, fails the script.

set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $backend/views
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set late_lib [expr {[info exists ::env(VIEW_LATE)] ? $::env(VIEW_LATE) : "$views/sav_${corner}_late.lib"}]
set early_lib [expr {[info exists ::env(VIEW_EARLY)] ? $::env(VIEW_EARLY) : "$views/sav_${corner}_early.lib"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : ""}]
set result [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "$views/view_arcs_$corner.txt"}]

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
if {$late_lib eq $early_lib} {
  read_liberty $late_lib
} else {
  read_liberty -max $late_lib
  read_liberty -min $early_lib
}

# The same port constraints time both netlists: the sign-off driver on the inputs, the port delays, load, uncertainty
# and derates of the functional mode. The slack difference is then the difference of the arcs.
proc port_constraints {} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk desc_valid lease_valid}]
  set_input_delay -clock core_clk -max 400 [get_ports desc_valid]
  set_input_delay -clock core_clk -min 0 [get_ports desc_valid]
  set_input_delay -clock core_clk -max 450 [get_ports lease_valid]
  set_input_delay -clock core_clk -min 0 [get_ports lease_valid]
  set_output_delay -clock core_clk -max 500 [get_ports verdict_valid]
  set_output_delay -clock core_clk -min 0 [get_ports verdict_valid]
  set_load 4 [get_ports verdict_valid]
}

proc arc_slacks {} {
  set slacks {}
  foreach {port check side} {desc_valid setup max desc_valid hold min lease_valid setup max lease_valid hold min
                             verdict_valid setup max verdict_valid hold min} {
    if {$port eq "verdict_valid"} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $side]
    } else {
      set path [find_timing_paths -from [get_ports $port] -path_delay $side]
    }
    if {[llength $path] != 1} {
      puts "view_arcs: no $check path at $port"
      exit 1
    }
    lappend slacks [list $port $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $slacks
}

# the views in a top level
# The views carry the derates, so the instance is timed with a derate of 1.0. The top is linked before the flat
# netlist is read, so that its instance takes the Liberty cell and not the module.
set top $views/view_arcs_top.v
set output [open $top w]
puts $output "module view_arcs_top (core_clk, desc_valid, lease_valid, verdict_valid);"
puts $output "  input core_clk;\n  input desc_valid;\n  input lease_valid;\n  output verdict_valid;"
puts $output "  sav u_sav (.core_clk(core_clk), .desc_valid(desc_valid), .lease_valid(lease_valid),\
  .verdict_valid(verdict_valid));\nendmodule"
close $output
read_verilog $top
link_design view_arcs_top
port_constraints
set_timing_derate -cell_delay -early 1.0 [get_cells u_sav]
set_timing_derate -cell_delay -late 1.0 [get_cells u_sav]
set view_slacks [arc_slacks]

# flat on the extracted parasitics
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_$corner.spef
port_constraints
set_case_analysis 0 [get_ports scan_en]
set flat_slacks [arc_slacks]

# transition at the clock port and at the trunk's first buffer
set slews {}
foreach pin [list [get_ports core_clk] [get_pins clkbuf_trunk_0/A]] {
  foreach side {max min} {
    lappend slews [get_property $pin slew_${side}_rise] [get_property $pin slew_${side}_fall]
  }
}

set failures {}
set report [open $result w]
puts $report "corner $corner ($tag), views [file tail $late_lib] (late) and [file tail $early_lib] (early),\
  slack in ps with the derates"
puts $report [format "%-14s %-6s %10s %10s %10s  %s" arc check flat view difference "flat path"]
foreach flat $flat_slacks view $view_slacks {
  lassign $flat port check flat_slack start end
  set difference [expr {[lindex $view 2] - $flat_slack}]
  if {$limit ne "" && ($difference > 0.05 || $difference < -$limit)} {
    lappend failures "$port $check [format %+.1f $difference] ps"
  }
  puts $report [format "%-14s %-6s %10.1f %10.1f %10.1f  %s to %s" $port $check $flat_slack [lindex $view 2] \
    $difference $start $end]
}
puts $report [format "core_clk transition with BUFx2_ASAP7_75t_R, rise/fall in ps: port %.1f/%.1f late, %.1f/%.1f early; clkbuf_trunk_0/A %.1f/%.1f late, %.1f/%.1f early" {*}$slews]
close $report
puts [exec cat $result]

# A view may read no better than flat timing, with 0.05 ps for rounding, and no more than the limit worse.
if {[llength $failures]} {
  puts "view_arcs: [llength $failures] arcs of the $corner views read better than flat timing or more than\
    $limit ps worse: [join $failures {, }]"
  exit 1
}
