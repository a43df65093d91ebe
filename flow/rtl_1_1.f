rtl/vps_pkg.sv
rtl/vps_reset_stage.sv
rtl/vps_clock_gate.sv
rtl/vps_store_ram.sv
rtl/vps_list_ram.sv
rtl/vps_input_stage.sv
rtl/vps_binner.sv
rtl/vps_list_manager.sv
rtl/vps_drain_scheduler.sv
rtl/vps_store_arbiter.sv
rtl/vps_prefix_adder.sv
rtl/vps_lane.sv
rtl/release_1_1/vps_seam_unit.sv
rtl/vps_output_stage.sv
rtl/vps_axi_slave.sv
rtl/release_1_1/vps_config.sv
rtl/vps_commit_control.sv
rtl/viewport_splitter.sv
