read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# a west host bank turned to R0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [string first {g_host[0].} $name] == 0} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# a descriptor pin moved to the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name desc_valid -layer M5 -pin_size {0.024 0.24} \
  -location [list 100.008 [expr {double([$die yMax]) / $dbu - 0.12}]]

write_db $::env(BAD_DB)
