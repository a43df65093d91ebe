# outline
set aspect_ratio 1.4
set core_margin 2.16
# placed cells, taps and macros over the core, at placement only: the tree, hold repair and port
# buffers add cells later, and the outline is fixed
set utilization_range {0.51 0.55}
# placed cells, taps and macros at RTL freeze at 53% of the core, at 1.4:1 on the site and row grid
set frozen_die {141.264 197.640}

# keep-out for the process and thermal monitor
set keepout_size 12.0
set keepout_margin 2.0
set keepout_x_fraction 0.40
set keepout_y_fraction 0.45

# macros
set macro_channel 8.0
set macro_halo 2.0

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set signal_layer_limit {M1 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan chains by clock domain, as the constraints time their ports
set scan_chains 10
set scan_chain_limit 1000
set scan_domain_chains {core_clk {0 1 2 3 4 5 6 7 8} axi_aclk {9}}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_limit 5.0
set clock_balance_buffers_max 12
set macro_clock_buffer BUFx8_ASAP7_75t_L
# a register farther than this from its clock driver, in um, is moved to a leaf buffer of its branch
set clock_sink_distance_limit 30.0
# crossing registers of both clocks within this window at the slow corner, below the plan's 30 ps
set crossing_window 15.0
# the extracted trees put the axi_aclk crossing registers 10.8 ps later against core_clk's than the tree
# stage's placement estimates did at the slow corner (r08: -20.1 ps estimated, -30.9 ps extracted), so the
# tree stage adds this to the axi_aclk estimates
set crossing_axi_correction 10.0
set crossing_overshoot 3.0
set crossing_trim_rounds 4
set crossing_group_size 6
set crossing_step_estimate 25.0
set crossing_delay_buffer BUFx4_ASAP7_75t_L
set crossing_gate_rounds 4
set crossing_gate_step_estimate 24.0
# every crossing register of both clocks in one box under the north edge, centred on the axi pins,
# so that both trees reach them through a few local leaves; in um
set crossing_region_width 48.0
set crossing_region_height 16.0

# slew and capacitance repair at global route, in percent of each limit
set design_repair_margin 20
# timing repair, in ps; the setup margin is room for the faster revision
set setup_margin 25.0
# sign-off read 6 ps less hold than global routing did (r05), and hold inside the block reads a few ps
# worse again in the SoC's flat timing, which leaves at least 5 ps at the fast corner
set hold_margin 15.0
# the store and list macros' inputs read 8 ps short at sign-off with 5 ps of margin; their clock pins get
# this hold uncertainty while hold is repaired, in place of the clock's 8 ps
set macro_hold_uncertainty 25.0
# delay cells, which the platform bars with the other xp cells, serve hold repair
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set routing_adjustment 0.25
# each threshold voltage needs its own, so that implants abut
set filler_cells {}
foreach vt {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# spare groups for metal-only changes: kind, master, tie (specification, floorplan)
set spare_logic {
  inverter_fast INVx2_ASAP7_75t_L low
  nand_fast NAND2x1_ASAP7_75t_L high
  nor_fast NOR2x1_ASAP7_75t_L low
  and_or_fast AO21x1_ASAP7_75t_L low
  or_and_fast OA21x2_ASAP7_75t_L low
  buffer_fast BUFx4_ASAP7_75t_L low
  inverter INVx2_ASAP7_75t_R low
  nand NAND2xp5_ASAP7_75t_R high
  nor NOR2xp67_ASAP7_75t_R low
  and_or_wide AO22x1_ASAP7_75t_R low
  exclusive_or XOR2xp5_ASAP7_75t_R low
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
# Manhattan reach from a register to a group with a flop of its clock, on the final layout
set spare_reach 20.0
# lattice reach over the core and over the control units, and the reach that adds a group beside a
# register after global placement, which leaves 4 um for legalization, the tree and the passes
set spare_lattice_reach 16.0
set spare_control_reach 11.0
set spare_cover_reach 16.0
# groups closer than this to one already placed are dropped
set spare_spacing 6.0
# channel mouths: from each end of a channel between macros, this far in and out
set spare_mouth_depth 4.0
# the configuration unit's groups, one flop of each clock, in one row across the crossing box
set spare_crossing_pitch 12.0
set spare_row_width 3.0
# control units by register name: configuration unit, commit control, drain schedulers, seam units
set spare_control_units {configuration.* configuration.commit.* *scheduler.* *.seam.*}
