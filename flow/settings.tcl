# Reedsport-QOS layout settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set threshold_flavours {L R SL}
set corner SS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# Memories whose abstract is read from a run-time copy with its supply stripes pulled back from the pins
set memory_lef_copies {fakeregfile_128x64}

# Floorplan plan figures
set plan_cell_area 13460
set plan_utilization 0.56
set plan_utilization_tolerance 0.03
set plan_aspect 1.5
set core_margin 2.16
set south_band 38.0
set tier_count 3
set tier_gap 0.192
set pair_gap 2.0
set macro_halo 2.0
set row_min_width 14.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 3.0

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set power_mesh_layers {M8 M9}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 3.0
set m7_width 0.544
set m7_spacing 0.4
set m7_pitch 10.8
set m7_offset 2.5
set m6_m7_cut_pitch {0.34 0.08}
set m7_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Taps
set tap_distance 25

# Spare cells
set spare_fraction 0.03
set spare_reach 30.0
set spare_cluster_width 7.0
set spare_snap 0.25
set spare_pitch 30.0
set spare_cluster_cells 30
set spare_cluster_slack 0.3
# Reserve the B0 clusters beside the logic they change: the eligibility terms and the status bits
set spare_admit_pattern {*u_admit.below_limit_q*}
set spare_regs_pattern {*u_regs*}
# Place the reserved clusters at the middle of that logic as placement puts it, in die um
set spare_admit_site {47.2 116.6}
set spare_regs_site {53.1 153.7}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Keep the synchronizer stages with an asynchronous clear plain, and put their retiming flops on the chains
set scan_keep_plain {u_core_reset_sync.*_n_q* u_reg_reset_sync.*_n_q*}

# Placement
set place_density 0.60

# Clock tree and repair, timed at both corners
set repair_corners {slow SS fast FF}
# Build the tree with the fast corner first, so that it is balanced where hold is tightest
set clock_tree_corners {fast FF slow SS}
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set memory_clock_lead 60
set memory_clock_reach 150.0
# A memory that ends further than the tolerance from its aim tries the tree nets within the far reach
set memory_clock_tolerance 15.0
set memory_clock_far_reach 300.0
set memory_clock_buffer BUFx4_ASAP7_75t_L
# The tap buffer that drives each memory's clock wire from beside a tree net's driver, and the drive
# strengths of tap and buffer that trim each memory's arrival once the tap hangs on the tree
set memory_clock_tap BUFx16f_ASAP7_75t_L
set memory_clock_tap_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set memory_clock_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Delay that a tap's wire is expected to add, in ps per um at the slow corner, to rank the tree nets
# worth a trial, and the number of trials
set clock_wire_delay 0.5
set clock_hang_trials 12
# Hold repair: margin at the clock tree stage, on the placement estimate, and after global routing,
# where the clock wires have moved by -8.6 +- 5.4 ps at FF since the tree was built
set hold_margin 5
set hold_margin_route 10
# Setup margin of the clock tree stage's repair, so that routing finds the logic already sized
set setup_margin_tree 20
# The platform's delay cells, barred by the *xp* pattern above, and freed for hold repair alone
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# An input port's buffer takes the smallest delay cell that brings its paths to this hold margin, where
# their setup slack stays above the reserve, before the repair pads the loads
set port_hold_margin 15
set port_hold_setup_reserve 50
set port_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Timing reports
set admit_loop_registers {
    u_admit.below_limit_q* u_admit.count_q* u_admit.*credit*_q* u_admit.tag_* u_admit.ar_turn_q* u_admit.a*_losses_q*
    u_admit.rob_tail_q* u_admit.ar_issue_valid_q* u_admit.aw_issue_valid_q* u_admit.admit_valid_q*
    u_noc_slave.u_a*_slice.head_ptr_q* u_noc_slave.u_a*_slice.entry_valid_q*
    u_noc_slave.u_a*_slice.in_ready_q* u_noc_slave.u_a*_slice.tail_ptr_q*
    u_noc_slave.a*_entry_urgency_q* u_noc_slave.a*_entry_onehot_q*
}
set admit_loop_reserve 60
