set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $backend/views
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tag [dict get {slow SS fast FF} $corner]

# one corner a session
# With both corners loaded, the fast timing view gets the slow clock-to-output and hides hold misses at the top level.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $backend/eco.odb

# constraints without port drivers
# write_timing_model counts the driving cell of a port into the arcs from it, the clock port included, and the top
# level puts its own driver on the same pin. The views are therefore timed from a copy of the constraints with the
# set_driving_cell lines left out, and the ports keep an ideal edge.
set source [open constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set copy $views/${mode}_${corner}_no_driver.sdc
set output [open $copy w]
puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $output

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $backend/final_$corner.spef

# shift constraints
if {$mode eq "shift"} {
  write_sdc -digits 3 -no_timestamp $views/sav_shift.sdc
  exit
}

# nominal timing view
# write_timing_model leaves the derates out of the arcs. flow/view_derates.tcl writes the late and early views from
# this one.
write_timing_model -library_name sav_${corner}_nominal -cell_name sav $views/sav_${corner}_nominal.lib

# abstract, resolved constraints and netlist with the physical cells, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sav.lef
  write_sdc -digits 3 -no_timestamp $views/sav_func.sdc
  write_verilog $views/sav_physical.v
}
