# cell power by class at TT on a trial database, with the activity of a sign-off run's workload
set platform /opt/orfs/flow/platforms/asap7
foreach name {DB PARASITICS ACTIVITY NUM_CORES} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(DB) $::env(ACTIVITY)] {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}
set_thread_count $::env(NUM_CORES)
define_corners slow fast typ
foreach {corner tag} {slow SS fast FF typ TT} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
read_db $::env(DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "spef"} {
  foreach {corner tag} {slow SS fast FF typ TT} { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -$::env(PARASITICS)
}
namespace eval ::so {}
source $::env(ACTIVITY)
set typ [sta::find_scene typ]
set classes {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell] || [string match FILL* $cell] || [string match TAP* $cell]} continue
  set name [get_full_name $inst]
  if {[string match SDF* $cell]} { set class registers } elseif {[string match clkbuf_delay* $name]} { set class delay } elseif {[string match clkbuf* $name] || [string match ICG* $cell]} { set class clock } elseif {[regexp {^hold\d+$} $name]} { set class hold } else { set class other }
  lassign [sta::instance_power $inst $typ] internal switching leakage total
  dict set classes $class [expr {[expr {[dict exists $classes $class] ? [dict get $classes $class] : 0.0}] + $total}]
  dict incr counts $class
}
set sum 0.0
dict for {class watts} $classes { set sum [expr {$sum + $watts}] }
puts [format "POWER cells %.3f mW  %s" [expr {1e3 * $sum}] [join [lmap {class watts} $classes {format "%s %d %.3f" $class [dict get $counts $class] [expr {1e3 * $watts}]}]]]
