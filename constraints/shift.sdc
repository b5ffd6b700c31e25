# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 37 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so the macros get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Shift holds the shift enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester drives both resets directly, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Framer, south
set_input_delay {*}$core_outside -max 500 [get_ports slot_req_*]
set_input_delay {*}$core_outside -min 0 [get_ports slot_req_*]
set_output_delay {*}$core_outside -max 500 [get_ports slot_rsp_*]
set_output_delay {*}$core_outside -min 0 [get_ports slot_rsp_*]

# Queue manager, north
set_input_delay {*}$core_outside -max 560 [get_ports {qm_db_valid qm_db_data[*] qm_cpl_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {qm_db_valid qm_db_data[*] qm_cpl_ready}]
set_output_delay {*}$core_outside -max 560 [get_ports {qm_db_ready qm_cpl_valid qm_cpl_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {qm_db_ready qm_cpl_valid qm_cpl_data[*]}]

# AXI read master, north
set_input_delay {*}$fabric_outside -max 500 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set_output_delay {*}$fabric_outside -max 500 [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]

# Scan, west. Chains 0 to 11 shift on clk_core and 12 to 15 on clk_fabric.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set fabric_chains [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set fabric_chain_ends [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 500 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_input_delay {*}$fabric_outside -max 500 $fabric_chains
set_input_delay {*}$fabric_outside -min 0 $fabric_chains
set_output_delay {*}$core_outside -max 500 $core_chain_ends
set_output_delay {*}$core_outside -min 0 $core_chain_ends
set_output_delay {*}$fabric_outside -max 500 $fabric_chain_ends
set_output_delay {*}$fabric_outside -min 0 $fabric_chain_ends


# RESETS
# The tester holds both resets inactive while the chains shift, so this mode times the shift
# alone, and reset is timed in the functional mode. Timed as inputs of
# their own clocks, the bypassed core reset reached the fabric side's synchronizer of the core
# reset (u_bridge/u_core_reset_sync) through the reset tree, a crossing that the bound of one
# nanosecond cannot hold once a tester input's delay is counted (-657 ps at SS, sign-off run on
# the layout of run v4c).
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# Each reset is a tester input of its own clock, for a tester that changes it between shifts.
set_input_delay {*}$core_outside -max 500 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_outside -max 500 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]

# CLOCK DOMAIN CROSSINGS
# The bridge keeps its own names below u_bridge, and a flop is named after the register it holds.
set fabric_first_stages [get_pins {
  u_bridge/u_ar_fifo.g_pointer*.u_write_sync.first*/D
  u_bridge/u_r_fifo.g_pointer*.u_read_sync.first*/D
  u_bridge/u_core_reset_sync.first*/D
  u_bridge/u_core_clear_sync.first*/D
}]
set core_first_stages [get_pins {
  u_bridge/u_ar_fifo.g_pointer*.u_read_sync.first*/D
  u_bridge/u_r_fifo.g_pointer*.u_write_sync.first*/D
  u_bridge/u_fabric_up_sync.first*/D
}]
set ar_words [get_cells {u_bridge/u_ar_fifo.g_row*.word*}]
set r_words [get_cells {u_bridge/u_r_fifo.g_row*.word*}]

# Gray pointers and flags enter the other domain only at a synchronizer's first stage. The bound keeps a pointer's bits within one fabric period of each other, and hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $fabric_first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_fabric] -to $core_first_stages

# A FIFO word is read by the other clock only once its Gray pointer has passed two synchronizer stages, so it is stable when sampled. The bound keeps the word ahead of its pointer, and hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from $ar_words -to [get_clocks clk_fabric]
set_false_path -hold -from $ar_words -to [get_clocks clk_fabric]
set_max_delay 1000 -ignore_clock_latency -from $r_words -to [get_clocks clk_core]
set_false_path -hold -from $r_words -to [get_clocks clk_core]
