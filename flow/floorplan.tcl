set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}

read_verilog $build/synth.v
link_design sav

# measured areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline is fixed since RTL freeze, where the frozen netlist's standard cells and macros filled 46% of the core at
# 1.25 wide for 1 high. The core sits 1.08 um (four rows) inside the die so that the edge rails keep their vias.
set width 391.176
set height 312.930
set margin 1.08
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
initialize_floorplan -site [$site getName] -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" $width $height \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]

# banks by table and index
proc find_banks {master_name generate} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp [format {^%s\[(\d+)\]\.u_bank\..*u_macro$} $generate] $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set flow_banks [find_banks fakeram7_2048x39 g_flow]
set host_banks [find_banks fakeram7_256x256 g_host]
set range_banks [find_banks fakeram_256x128 g_range]
if {[dict size $flow_banks] != 4 || [dict size $host_banks] != 8 || [dict size $range_banks] != 8} {
  error "expected 4 flow, 8 host and 8 range banks, found [dict size $flow_banks], [dict size $host_banks] and [dict size $range_banks]"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size fakeram7_2048x39] flow_width flow_height
lassign [master_size fakeram7_256x256] host_width host_height
lassign [master_size fakeram_256x128] range_width range_height

# columns
# Four columns a side, flow strips outermost and host banks nearest the spine, 6 um or more from the die edge. Each column keeps a 12 um pin channel on its spine side.
set edge_margin 6.0
set pin_channel 12.0
set column_widths [list $flow_width $flow_width $host_width $host_width]
set column_x {}
set x $edge_margin
foreach column_width $column_widths {
  lappend column_x $x
  set x [expr {$x + $column_width + $pin_channel}]
}
set spine_left $x
set spine_right [expr {$width - $x}]
if {$spine_right - $spine_left < 40.0} {
  error [format "spine only %.1f um wide" [expr {$spine_right - $spine_left}]]
}

# rows
# The clock trunk runs in the 11 um channel above the top row, and rows are 12 um apart.
set trunk_channel 11.0
set row_gap 12.0
set top_row [expr {$height - $trunk_channel - $host_height}]
set middle_row [expr {$top_row - $row_gap - $host_height}]
set bottom_row [expr {$middle_row - $row_gap - $host_height}]
set flow_row [expr {$height - $trunk_channel - $flow_height}]
if {$bottom_row < $edge_margin} {
  error [format "bottom row at %.1f um, under the %.1f um edge margin" $bottom_row $edge_margin]
}

# Places on the west half as {column row}, with columns counted from the west edge. The east half mirrors them.
set west_places [dict create \
  fm0 {0 flow} fm1 {1 flow} rb3 {0 bottom} rb2 {1 bottom} \
  hb3 {2 top} rb0 {2 middle} rb1 {2 bottom} \
  hb0 {3 top} hb1 {3 middle} hb2 {3 bottom}]
set east_of {fm1 fm2 fm0 fm3 hb0 hb4 hb1 hb5 hb2 hb6 hb3 hb7 rb0 rb4 rb1 rb5 rb2 rb6 rb3 rb7}
set row_y [dict create flow $flow_row top $top_row middle $middle_row bottom $bottom_row]

# macro placement
# A bank narrower than its column keeps its pin edge on the column's spine side, so its pin channel stays 12 um.
foreach {west_name place} $west_places {
  lassign $place column row
  set east_name [dict get $east_of $west_name]
  foreach name [list $west_name $east_name] {
    set index [string index $name end]
    switch [string range $name 0 1] {
      fm { set inst [dict get $flow_banks $index]; set macro_width $flow_width }
      hb { set inst [dict get $host_banks $index]; set macro_width $host_width }
      rb { set inst [dict get $range_banks $index]; set macro_width $range_width }
    }
    set column_right [expr {[lindex $column_x $column] + [lindex $column_widths $column]}]
    set x [expr {$column_right - $macro_width}]
    set orientation MY
    if {$name eq $east_name} {
      set x [expr {$width - $column_right}]
      set orientation R0
    }
    set y [expr {round([dict get $row_y $row] / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "%-4s %-40s %s %8.3f %8.3f" $name [$inst getName] $orientation $x $y]
  }
}

# pins
# Descriptors and verdicts cross the macro columns in the gap between the bottom and middle rows.
set band_low [expr {$bottom_row + $host_height}]
set band_high $middle_row
set spine_middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names {desc_valid desc_ready desc_data[*]} -region left:$band_low-$band_high
set_io_pin_constraint -pin_names {verdict_valid verdict_ready verdict_data[*]} -region right:$band_low-$band_high
set_io_pin_constraint -pin_names {lease_valid lease_ready lease_data[*]} -region bottom:$spine_left-$spine_middle
set_io_pin_constraint -pin_names {mgmt_clk mgmt_rst_n ctl_req ctl_ack ctl_write ctl_addr[*] ctl_wdata[*] ctl_rdata[*]} \
  -region bottom:$spine_middle-$spine_right
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:0-20
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region top:$spine_left-$spine_right
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

write_db $build/floorplan.odb
