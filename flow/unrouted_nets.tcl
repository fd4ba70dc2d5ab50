# Nets that connect two or more pins and have no wire. The router counts no marker on a net that it never routed, so
# the ECO stage checks for these after its detailed route (three new delay-stage nets were left so in run signoff-09).
# Sourced by flow/eco.tcl; run alone as UNROUTED_DB=<database> openroad -exit flow/unrouted_nets.tcl, it prints them and
# fails when there is any.
proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend found [$net getName]
  }
  return $found
}

if {[info exists ::env(UNROUTED_DB)]} {
  read_db $::env(UNROUTED_DB)
  set found [unrouted_nets [ord::get_db_block]]
  puts "nets without wires: [llength $found] [lrange $found 0 9]"
  exit [expr {[llength $found] > 0}]
}
