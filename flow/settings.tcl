# Reedsport-QOS layout settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set threshold_flavours {L R SL}
set corner SS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# Floorplan plan figures
set plan_cell_area 12400
set plan_utilization 0.56
set plan_utilization_tolerance 0.03
set plan_aspect 1.5
set core_margin 2.16
set south_band 38.0
set tier_count 3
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
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_pitch 12.0
set mesh_offset 3.0
set m6_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Taps
set tap_distance 25

# Spare cells
set spare_fraction 0.03
set spare_reach 30.0
set spare_spread 2.0
set spare_pitch 30.0
set spare_admit_pattern {*u_admit*}
set spare_regs_pattern {*u_regs*}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep_plain {u_core_reset_sync.* u_reg_reset_sync.*}

# Placement
set place_density 0.60

# Timing reports
set admit_loop_registers {
    u_admit.below_limit_q* u_admit.count_q* u_admit.*credit*_q* u_admit.tag_* u_admit.ar_turn_q*
    u_admit.rob_tail_q* u_admit.ar_issue_valid_q* u_admit.aw_issue_valid_q* u_admit.admit_valid_q*
    u_noc_slave.u_a*_slice.head_ptr_q* u_noc_slave.u_a*_slice.entry_valid_q*
    u_noc_slave.u_a*_slice.in_ready_q* u_noc_slave.u_a*_slice.tail_ptr_q*
    u_noc_slave.a*_entry_urgency_q* u_noc_slave.a*_entry_onehot_q*
}
set admit_loop_reserve 60
