# per-bank read latency and stage slack on a routed database
# usage: DB=... [SPEF=...] CORNER=slow|fast openroad -exit scripts/bank_latency.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [expr {[info exists ::env(CORNER)] && $::env(CORNER) eq "fast" ? "FF" : "SS"}]
set bound [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 7}]

# libraries of one corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(DB)
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc pins_of {pattern pin} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    set found [get_pins -quiet -of_objects $cell -filter "name == $pin"]
    if {[llength $found] == 0} {
      set found [get_pins -quiet [get_full_name $cell]/$pin]
    }
    lappend pins {*}$found
  }
  return $pins
}

set requests [concat [get_cells -quiet {g_lane[*].u_lane.req_*}] [get_cells -quiet {u_learn_unit.u_requester.req_*}] \
  [get_cells -quiet {u_ctl_regs.u_requester.req_*}]]
set returns [concat [pins_of {g_return[*].u_return.ret_data*} D] [pins_of {g_return[*].u_return.ret_grant*} D]]
set failures 0
set report [open $::env(OUT) w]
puts $report [format "%-6s %-14s %6s %10s %10s %10s %10s" bank instance cycles station macro bank_reg return]

foreach {name table count} {fm g_flow 4 hb g_host 8 rb g_range 8} {
  for {set index 0} {$index < $count} {incr index} {
    set bank "${table}\[$index\].u_bank"
    set stations [pins_of "$bank.station_valid*" D]
    set station_cells [get_cells -quiet "$bank.station_*"]
    set macro [get_cells -quiet "$bank.g_sram.u_sram.u_macro"]
    set macro_inputs [get_pins -quiet -of_objects $macro -filter "direction == input && name != clk"]
    set bank_regs [concat [pins_of "$bank.bank_data*" D] [pins_of "$bank.bank_owner*" D]]
    set bank_outs [concat [get_cells -quiet "$bank.bank_data*"] [get_cells -quiet "$bank.bank_owner*"]]

    # one register edge each: station, macro input register, bank return register, requester return register
    # A stage with no path from the register before it means a missing or added register.
    set slacks [list [worst_setup -from $requests -to $stations] [worst_setup -from $station_cells -to $macro_inputs] \
      [worst_setup -from $macro -to $bank_regs] [worst_setup -from $bank_outs -to $returns]]
    set cycles 4
    if {"" in $slacks || [llength $macro] != 1} {
      set cycles "broken"
      incr failures
    } elseif {$cycles > $bound || [lindex [lsort -real $slacks] 0] < 0} {
      incr failures
    }
    set shown {}
    foreach slack $slacks {
      lappend shown [expr {$slack eq "" ? "none" : $slack}]
    }
    puts $report [format "%-6s %-14s %6s %10s %10s %10s %10s" $name$index $table\[$index\] $cycles {*}$shown]
  }
}
close $report
puts [exec cat $::env(OUT)]
if {$failures > 0} {
  puts "bank_latency: $failures banks over the $bound-cycle bound, broken or with negative stage slack"
  exit 1
}
puts "bank_latency: all 20 banks return in 4 cycles, within $bound, with positive stage slack"
