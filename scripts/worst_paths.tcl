# worst setup and hold path of one mode at one corner, on the final netlist and its SPEF
# usage: BUILD_BACKEND=... CORNER=slow|fast MODE=func|shift OUT=... sta -exit scripts/worst_paths.tcl

set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set tag [dict get {slow SS fast FF} $corner]

# libraries of one corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $backend/final.v
link_design sav
set spef $backend/final_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $::env(OUT) w]
puts $report "mode $mode, corner $tag, parasitics [file tail $spef], netlist [file tail $backend/final.v]"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "no $side path found"
    exit 1
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts $report [format "worst %s slack %.1f ps at %s" [dict get {max setup min hold} $side] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  dict set endpoints $side [get_property $path endpoint]
}
close $report
foreach side {max min} {
  report_checks -path_delay $side -to [dict get $endpoints $side] -digits 1 -fields {slew cap} >> $::env(OUT)
}
