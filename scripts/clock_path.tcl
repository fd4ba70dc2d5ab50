# clock path of one sink at SS, stage by stage, on the final netlist and its SPEF
# usage: BUILD_BACKEND=... SINK=<instance> OUT=... sta -exit scripts/clock_path.tcl
# The path is the launch clock path of the worst setup path from the sink's clock pin, printed with the clock
# network expanded; the sink must be a flop with a timed path from it.

set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set sink $::env(SINK)

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $backend/final.v
link_design sav
read_spef $backend/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set pins [get_pins -quiet "$sink/CLK"]
if {[llength $pins] != 1} {
  puts "FAIL no clock pin $sink/CLK"
  exit 1
}
set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL no timed path from $sink/CLK"
  exit 1
}
set report [open $::env(OUT) w]
puts $report "clock path of $sink at SS, parasitics final_slow.spef, netlist final.v"
close $report
report_checks -from $pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(OUT)
puts "wrote $::env(OUT)"
