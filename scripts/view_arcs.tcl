# desc_valid to its first register, read through the timing view and flat, at one corner
# usage: BUILD_BACKEND=... CORNER=slow|fast [VIEW_LIB=...] [LIMIT_PS=...] sta -exit scripts/view_arcs.tcl
# With LIMIT_PS, a difference over the limit with the derates of the functional mode fails the script.

set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $backend/views
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/sav_$corner.lib"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : ""}]
set result $views/view_arcs_$corner.txt

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $view_lib

# The same port constraints time both netlists: the sign-off driver on the two ports, a plain input delay and the
# uncertainty of the functional mode. The slack difference is then the difference of the arcs.
proc port_constraints {} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk desc_valid}]
  set_input_delay -clock core_clk -max 400 [get_ports desc_valid]
  set_input_delay -clock core_clk -min 0 [get_ports desc_valid]
  set_propagated_clock [all_clocks]
}

proc port_slack {side} {
  set path [find_timing_paths -from [get_ports desc_valid] -path_delay $side]
  return [list [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}

# Setup and hold with the derates of the functional mode, then without derates. write_timing_model leaves the
# derates out of the view's arcs, and the second pair shows how much of the difference that accounts for.
proc port_slacks {} {
  set slacks {}
  foreach {early late} {0.95 1.05 1.0 1.0} {
    set_timing_derate -early $early
    set_timing_derate -late $late
    lappend slacks [port_slack max] [port_slack min]
  }
  return $slacks
}

# the view in a top level
# The top is linked before the flat netlist is read, so that its instance takes the Liberty cell and not the module.
set top $views/view_arcs_top.v
set output [open $top w]
puts $output "module view_arcs_top (core_clk, desc_valid);\n  input core_clk;\n  input desc_valid;\n  sav u_sav (.core_clk(core_clk), .desc_valid(desc_valid));\nendmodule"
close $output
read_verilog $top
link_design view_arcs_top
port_constraints
set view_slacks [port_slacks]

# flat on the extracted parasitics
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_$corner.spef
port_constraints
set_case_analysis 0 [get_ports scan_en]
set flat_slacks [port_slacks]

# transition at the clock port and at the trunk's first buffer
set slews {}
foreach pin [list [get_ports core_clk] [get_pins clkbuf_trunk_0/A]] {
  foreach side {max min} {
    lappend slews [get_property $pin slew_${side}_rise] [get_property $pin slew_${side}_fall]
  }
}

set failures 0
set report [open $result w]
puts $report "corner $corner ($tag), view [file tail $view_lib], slack in ps"
puts $report [format "%-6s %-8s %10s %10s %10s  %-40s %s" check derates flat view difference "flat endpoint" \
  "view endpoint"]
foreach check {setup hold setup hold} derates {0.95/1.05 0.95/1.05 none none} flat $flat_slacks view $view_slacks {
  set difference [expr {[lindex $view 0] - [lindex $flat 0]}]
  if {$limit ne "" && $derates ne "none" && abs($difference) > $limit} {
    incr failures
  }
  puts $report [format "%-6s %-8s %10.1f %10.1f %10.1f  %-40s %s" $check $derates [lindex $flat 0] [lindex $view 0] \
    $difference [lindex $flat 1] [lindex $view 1]]
}
puts $report [format "core_clk transition with BUFx2_ASAP7_75t_R, rise/fall in ps: port %.1f/%.1f late, %.1f/%.1f early; clkbuf_trunk_0/A %.1f/%.1f late, %.1f/%.1f early" {*}$slews]
close $report
puts [exec cat $result]
if {$failures} {
  puts "view_arcs: $failures arcs of the $corner view differ from flat timing by more than $limit ps"
  exit 1
}
