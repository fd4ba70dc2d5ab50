set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)
read_db $build/floorplan.odb

# Rows are cut 2 um clear of every macro, which is the keep-out that the placer sees.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

write_db $build/tapcell.odb
