set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)
read_db $build/tapcell.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M9 straps alternate between VDD and VSS every 5.4 um, so every SRAM column, down to the 16.7 um range banks, has one of each over it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 5.0 -pitch 10.8 -offset 2.0

# The M9 straps reach the rails through stacks from M2. The cut pitch of 0.114 um keeps V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# M8 runs parallel to the rails, and a stack from a rail cannot pass a strap of the other net, so the M8 straps lie over the SRAMs only.
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
