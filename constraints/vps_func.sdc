# functional mode, times in ps and loads in fF

# clocks
if {![info exists core_period]} {
  set core_period 937.5
}
set axi_period [expr {2.0 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_aclk -period $axi_period [get_ports axi_aclk]

set_clock_uncertainty -setup 28.125 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 56.25 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# the two clock pins may differ by up to 20 ps at the block's edge (integration notes, clocks)
set pin_skew 20.0
set_clock_uncertainty -setup [expr {28.125 + $pin_skew}] -from [get_clocks axi_aclk] -to [get_clocks core_clk]
set_clock_uncertainty -setup [expr {56.25 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold [expr {8.0 + $pin_skew}] -from [get_clocks axi_aclk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8.0 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_aclk]

# scan enable is held low at speed; the flow leaves it free so that shift paths get hold repair
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_enable]
}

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

# primitive input and core reset, 45% of the core period
set primitive_inputs [get_ports {primitive_valid primitive_data[*] core_rst_n}]
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $primitive_inputs
set_input_delay {*}$core_reference -min [expr {0.05 * $core_period}] $primitive_inputs
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] [get_ports primitive_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports primitive_ready]

# region copies and credits, 50% of the core period
set copy_inputs [get_ports {copy0_credit copy1_credit}]
set copy_outputs [get_ports {copy0_valid copy0_data[*] copy1_valid copy1_data[*]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $copy_inputs
set_input_delay {*}$core_reference -min [expr {0.05 * $core_period}] $copy_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $copy_outputs
set_output_delay {*}$core_reference -min 0.0 $copy_outputs

# configuration, 40% of the AXI period
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_reference -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_reference -min [expr {0.05 * $axi_period}] $axi_inputs
set_output_delay {*}$axi_reference -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# scan ports; chain 9 holds the axi_aclk registers, chains 0 to 8 the core_clk registers
set core_scan_inputs [get_ports {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min [expr {0.05 * $core_period}] $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_reference -max [expr {0.40 * $axi_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$axi_reference -min [expr {0.05 * $axi_period}] [get_ports {scan_in[9]}]
set_output_delay {*}$axi_reference -max [expr {0.40 * $axi_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$axi_reference -min 0.0 [get_ports {scan_out[9]}]
