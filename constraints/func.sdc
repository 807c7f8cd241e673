# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# both SRAM views are typical only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# functional mode: resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# functional mode: every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# hand-off timing views leave the driving cell out, so that the chip's own driver is not
# counted into every arc of the model
if {![info exists ::hand_off_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# deposit streams
set deposit_inputs [get_ports {dep?_valid dep?_data[*]}]
set_input_delay {*}$core_clock -max 400 $deposit_inputs
set_input_delay {*}$core_clock -min 0 $deposit_inputs
set_output_delay {*}$core_clock -max 400 [get_ports dep?_ready]
set_output_delay {*}$core_clock -min 0 [get_ports dep?_ready]

# cluster streams
set cluster_inputs [get_ports {cin_valid cin_data[*]}]
set_input_delay {*}$core_clock -max 355 $cluster_inputs
set_input_delay {*}$core_clock -min 0 $cluster_inputs
set_output_delay {*}$core_clock -max 355 [get_ports cin_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cin_ready]

set cluster_outputs [get_ports {cout_valid cout_data[*]}]
set_output_delay {*}$core_clock -max 445 $cluster_outputs
set_output_delay {*}$core_clock -min 0 $cluster_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 2000 $register_inputs
set_input_delay {*}$cfg_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 2000 $register_outputs
set_output_delay {*}$cfg_clock -min 0 $register_outputs

# scan ports, timed here as well so that the flow, which runs in this mode only,
# also repairs hold at the chain ends
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 300 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 300 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_clock -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[15]}]

# resets
# the resets are asynchronous; an arrival at the clock edge lets the timer see them, and the
# bounds below replace their clock checks
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# rst_n is asynchronous and reaches only the first stage of its synchronizer here; one core
# period keeps the wire short against the 8-cycle minimum reset length
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_reset_sync.stage1_q*}]
# no hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n likewise, bounded by one cfg_clk period against its 4-cycle minimum length
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset_sync.stage1_q*}]
# no hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports cfg_rst_n]

# register port crossings, named at their launching registers because synthesis renames a
# capturing register after the port that it drives
set host_command [get_cells {u_register_port.host_write_q* u_register_port.host_addr_q* u_register_port.host_wdata_q*}]
set host_request [get_cells {u_register_port.request_q*}]
set core_ack [get_cells {u_register_port.core_ack_q*}]
set core_read_data [get_cells {u_register_port.core_rdata_q*}]

# address, data and direction are loaded at the cfg_clk edge that raises the request and are
# taken on the core side no sooner than two core periods after it, so one core period bounds them
set_max_delay 889 -ignore_clock_latency -from $host_command -to [get_clocks clk]
# held data, no hold relation between the clocks
set_false_path -hold -from $host_command -to [get_clocks clk]
# the request enters a two-flop synchronizer; the bound keeps it within one core period of
# the address and data that it qualifies
set_max_delay 889 -ignore_clock_latency -from $host_request -to [get_clocks clk]
# synchronizer input, no hold relation between the clocks
set_false_path -hold -from $host_request -to [get_clocks clk]
# the acknowledge rises at the core edge that loads the read data and enters a two-flop
# synchronizer on cfg_clk; one core period keeps it close to that data
set_max_delay 889 -ignore_clock_latency -from $core_ack -to [get_clocks cfg_clk]
# synchronizer input, no hold relation between the clocks
set_false_path -hold -from $core_ack -to [get_clocks cfg_clk]
# read data is held from the acknowledge and is taken two cfg_clk edges after the acknowledge
# has crossed, so one cfg_clk period bounds it
set_max_delay 5000 -ignore_clock_latency -from $core_read_data -to [get_clocks cfg_clk]
# held data, no hold relation between the clocks
set_false_path -hold -from $core_read_data -to [get_clocks cfg_clk]

# path groups
set forward_registers [get_cells -hierarchical {*forward_word_q*}]
group_path -name forwarding_loop -from $forward_registers -to $forward_registers
# the other half of the loop: bank read data through forward select and the add
set bank_read_clocks [get_pins {u_acc*.u_bank*.u_macro/rclk}]
group_path -name forwarding_read -from $bank_read_clocks -to $forward_registers
