# Reedsport-QOS well taps

source [file join [file dirname [info script]] common.tcl]
open_stage 2_power_grid

# Tap every row at the kit's distance, with the tap cell as end cap too
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Check the stage
check_supplies
check_endpoints
save_stage 3_taps
