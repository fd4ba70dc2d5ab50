set platform $::env(FLOW_HOME)/platforms/asap7

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  puts "FAIL CLOCK_DB must name a routed database"
  exit 1
}
if {![info exists ::env(CLOCK_FIGURES)]} {
  puts "FAIL CLOCK_FIGURES must name the figures file to write"
  exit 1
}

# corners
define_corners slow fast
set sram_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# parasitics
# A routed database is extracted here. One that is only placed falls back to the placement estimate, which the report says.
# CLOCK_PARASITICS=global_route asks for the estimate from the global route's guides instead, for a database that has
# guides but no wires.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
  if {$routed && $guided} break
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
  if {$routed || !$guided || ![grt::have_routes]} {
    puts "FAIL CLOCK_PARASITICS=global_route needs a database with global-route guides and no wires"
    exit 1
  }
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  puts "parasitics: global-route estimate from the guides"
} elseif {$routed} {
  # The extraction is read back for each corner, since extract_parasitics alone does not annotate both.
  set spef [file rootname $::env(CLOCK_DB)]_clock.spef
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "parasitics: extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: placement estimate, the database has no routed wires"
}

# sinks
# The sequential sinks are the flops' and SRAMs' clock pins. A clock gate's clock pin is a pin of the tree, and the
# gate's enable is judged by the clock-gating checks of the timing run, so gates are reported apart from the skew.
set sinks {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    lappend sinks "[$inst getName]/CLK"
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sinks "[$inst getName]/clk"
  }
}

# The late latency of the rising edge at a pin, by corner, from the timer's own paths.
proc latest_arrivals {name} {
  set found {}
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return $found
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
    if {$clock ne "core_clk"} continue
    set time [expr {1e12 * [$path arrival]}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set arrivals {}
set sink_arrivals {}
set unclocked 0
set other_clock 0
foreach name $sinks {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "FAIL sink $name is not in the timing graph"
    incr unclocked
    continue
  }
  set found [latest_arrivals $name]
  if {[dict size $found] == 0} {
    incr other_clock
    continue
  }
  dict set sink_arrivals $name $found
  dict for {corner time} $found {
    dict lappend arrivals $corner [list $time $name]
  }
}

# registers of each clock gate, through any buffers on its output
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers "[$inst getName]/CLK"
      } elseif {[[$inst getMaster] isBlock]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# lead of each gate's clock pin over its registers, latest register minus gate
set leads {}
foreach gate $gates {
  set gate_times [latest_arrivals "[$gate getName]/CLK"]
  foreach register [gate_registers $gate] {
    if {![dict exists $sink_arrivals $register]} continue
    dict for {corner time} [dict get $sink_arrivals $register] {
      if {![dict exists $gate_times $corner]} continue
      set lead [expr {$time - [dict get $gate_times $corner]}]
      set key [list $corner [$gate getName]]
      if {![dict exists $leads $key] || $lead > [lindex [dict get $leads $key] 0]} {
        dict set leads $key [list $lead $register]
      }
    }
  }
}

# figures
# The limits are judged by scripts/clock_check.py, one check for the insertion delay and one for the skew, so that a
# listed insertion miss waives nothing else. The file is moved into place only once complete.
puts "sinks without a core_clk arrival (mgmt_clk domain): $other_clock"
set figures [open $::env(CLOCK_FIGURES).new w]
puts $figures "sinks_missing $unclocked"
foreach corner {slow fast} {
  if {![dict exists $arrivals $corner]} {
    puts "no core_clk sink has a propagated arrival at the $corner corner"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $arrivals $corner]]
  set earliest [lindex $ranked 0 0]
  set latest [lindex $ranked end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "%-5s sinks %6d  insertion %6.1f ps  skew %6.1f ps" $corner [llength $ranked] $latest $skew]
  puts $figures [format "corner %s sinks %d insertion %.1f skew %.1f" $corner [llength $ranked] $latest $skew]
  puts "  latest sinks"
  foreach entry [lrange [lreverse $ranked] 0 4] {
    puts [format "    %7.1f ps  %s" {*}$entry]
  }
  puts "  earliest sinks"
  foreach entry [lrange $ranked 0 4] {
    puts [format "    %7.1f ps  %s" {*}$entry]
  }
  set gate_leads {}
  dict for {key entry} $leads {
    if {[lindex $key 0] eq $corner} {
      lappend gate_leads [list [lindex $entry 0] [lindex $key 1]]
    }
  }
  if {[llength $gate_leads]} {
    set gate_leads [lsort -real -index 0 $gate_leads]
    puts [format "  clock gates %d, lead over their registers %.1f to %.1f ps" [llength $gate_leads] \
      [lindex $gate_leads 0 0] [lindex $gate_leads end 0]]
    foreach entry [lrange [lreverse $gate_leads] 0 4] {
      puts [format "    %7.1f ps  %s" {*}$entry]
    }
  }
}
close $figures
file rename -force $::env(CLOCK_FIGURES).new $::env(CLOCK_FIGURES)
puts "clock figures written to $::env(CLOCK_FIGURES)"
