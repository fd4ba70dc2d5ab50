# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# management clock
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist at the typical corner only, so their own delays carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128}]

# Scan enable is held low in functional mode, which also keeps every clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# descriptor stream
set_input_delay {*}$core_outside -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# verdict stream
set_input_delay {*}$core_outside -max 500 [get_ports verdict_ready]
set_input_delay {*}$core_outside -min 0 [get_ports verdict_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {verdict_valid verdict_data[*]}]

# lease events
set_input_delay {*}$core_outside -max 450 [get_ports {lease_valid lease_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {lease_valid lease_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports lease_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lease_ready]

# control port
set_input_delay {*}$mgmt_outside -max 5000 [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_output_delay {*}$mgmt_outside -max 5000 [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {ctl_ack ctl_rdata[*]}]

# scan ports, idle in functional mode
# Chains 0 to 15 hold core_clk flops and chain 16 the mgmt_clk flops, so each chain's ports take its own clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$mgmt_outside -max 300 [get_ports {scan_in[16]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$mgmt_outside -max 300 [get_ports {scan_out[16]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[16]}]

# reset pins
# The resets carry an arrival only so that the first synchronizer stages count as constrained. The bounds below time them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_outside 0 [get_ports mgmt_rst_n]

# Both resets are asynchronous pins that only reset synchronizers sample, so their paths are bounded by one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n mgmt_rst_n}]
# The synchronizers resolve any arrival of a reset edge, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# The request level enters core_clk through a two-stage synchronizer, bounded by one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks mgmt_clk] -to [get_pins u_ctl_port.u_sync_req.stage1_q*/D]
# The request synchronizer resolves any arrival from mgmt_clk, so that path has no hold check.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_pins u_ctl_port.u_sync_req.stage1_q*/D]

# The acknowledge and ready levels enter mgmt_clk through two-stage synchronizers, bounded by one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_pins {u_ctl_port.u_sync_ack.stage1_q*/D u_ctl_port.u_sync_ready.stage1_q*/D}]
# The acknowledge and ready synchronizers resolve any arrival from core_clk, so those paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ctl_port.u_sync_ack.stage1_q*/D u_ctl_port.u_sync_ready.stage1_q*/D}]

# Synthesis names the mgmt_ request registers after the reg_ outputs that they drive.
set held_request [get_cells {u_ctl_port.reg_write* u_ctl_port.reg_addr* u_ctl_port.reg_wdata*}]

# Address, write flag and write data are held in mgmt_clk while the request level is synchronized, so one core period bounds them.
set_max_delay -ignore_clock_latency 1000 -from $held_request -to [get_clocks core_clk]
# The held request fields are stable whenever core_clk samples them, so they have no hold check.
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Read data is held in core_clk while the acknowledge level is synchronized, so one core period bounds it.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_ctl_port.core_rdata_q*] -to [get_clocks mgmt_clk]
# The held read data is stable whenever mgmt_clk samples it, so it has no hold check.
set_false_path -hold -from [get_cells u_ctl_port.core_rdata_q*] -to [get_clocks mgmt_clk]
