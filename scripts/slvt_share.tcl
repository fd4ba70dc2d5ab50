set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "FAIL DB must name the final database"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

# cells by threshold voltage
# Taps, fillers and decaps have no function and are left out of the count.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    puts "FAIL cell $master of [$inst getName] has no known threshold voltage"
    exit 1
  }
  dict incr counts $vt
  incr total
}
if {$total == 0} {
  puts "FAIL no standard cells in $::env(DB)"
  exit 1
}

dict for {vt count} $counts {
  puts [format "%-4s %7d cells  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
