set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $backend/views
set corner $::env(CORNER)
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

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $backend/final_$corner.spef

# timing view
write_timing_model -library_name sav_$corner $views/sav_$corner.lib

# abstract and resolved constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sav.lef
  write_sdc -digits 3 $views/sav_func.sdc
}
