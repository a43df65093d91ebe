# scan shift mode, times in ps and loads in fF

# clocks, both at 100 MHz from one source
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_aclk -period $shift_period [get_ports axi_aclk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_aclk}]

# the two clock pins may differ by up to 20 ps at the block's edge (integration notes, clocks)
set pin_skew 20.0
set_clock_uncertainty -hold [expr {8.0 + $pin_skew}] -from [get_clocks axi_aclk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8.0 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_aclk]

# scan enable is held high while shifting
set_case_analysis 1 [get_ports scan_enable]

# derates: 5% on cells and nets, 10% on the memories, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 8.0 [get_ports {copy0_* copy1_*}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_aclk]

# every port at 40% of the shift period, on the clock of its registers
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[9]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[9]}]
set core_inputs [get_ports {primitive_valid primitive_data[*] core_rst_n copy0_credit copy1_credit scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {primitive_ready copy0_valid copy0_data[*] copy1_valid copy1_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay {*}$core_reference -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay {*}$core_reference -min [expr {0.05 * $shift_period}] $core_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs
set_input_delay {*}$axi_reference -max [expr {0.40 * $shift_period}] $axi_inputs
set_input_delay {*}$axi_reference -min [expr {0.05 * $shift_period}] $axi_inputs
set_output_delay {*}$axi_reference -max [expr {0.40 * $shift_period}] $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs
