# Resume of the ECO stage's incremental route in a fresh session
# When the ECO stage's incremental route fails, it writes the database as the router left it (eco_failed.odb) and
# its markers (eco_drc.rpt). A route started again in the same session stalled at 150 markers on the routing trial of
# the fourth tree (run clock-05). This stage reads that database in a new session, takes the wires off only the nets
# of the markers and of the pins that the router found without access (DRT-1231 in the ECO stage's log), and routes
# them incrementally; every other net keeps its wires, the clock nets among them. On run clock-05's failed database
# it rerouted 153 nets (9 clock nets) to no marker in six passes (run eco-06). It then checks antennas, fills the
# rows and writes the routed database, as the ECO stage does after its route.
set backend $::env(BUILD_BACKEND)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

set failed_db $backend/eco_failed.odb
if {![file exists $failed_db]} {
  puts "no $failed_db to resume from"
  exit 1
}
read_db $failed_db
set block [ord::get_db_block]
source flow/eco_route.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# nets of the markers and of the pins without access
set nets {}
set marker_file [open $backend/eco_drc.rpt]
set markers 0
foreach line [split [read $marker_file] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
}
close $marker_file
set access 0
set log_file [open $backend/eco.log]
foreach line [split [read $log_file] \n] {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
      dict set nets [$net getName] $net
      incr access
    }
  }
}
close $log_file
set nets [dict values $nets]
if {[llength $nets] == 0 && [llength [unrouted_nets $block]] == 0} {
  puts "the failed route left no marker, no pin without access and no net without wires; nothing to resume"
  exit 1
}
puts "resume: $markers markers and $access pins without access in the failed route"

global_route -start_incremental -allow_congestion
puts "nets rerouted: [llength $nets] of [llength [lsearch -all -not [lmap net [$block getNets] {$net isSpecial}] 1]]\
  signal nets ([unroute $nets] had wires), clock nets [clock_net_count $nets]"
global_route -end_incremental -allow_congestion -congestion_report_file $backend/eco_resume_congestion.rpt
eco_detailed_route $block $backend/eco_resume_drc.rpt $backend/eco_resume_failed.odb

# antennas
set antenna_violations [check_antennas -report_file $backend/eco_antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  exit 1
}

# fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

write_db $backend/eco_routed.odb
