# Reedsport-QOS worst paths of a sign-off run

source [file join [file dirname [info script]] settings.tcl]
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set run_dir $::env(WORST_RUN)
set out_dir $::env(WORST_OUT)
file mkdir $out_dir

# Read one corner's cells and memories, the sign-off layout and its extraction
proc read_corner {library_corner spef} {
    global lib_dir run_dir threshold_flavours
    foreach flavour $threshold_flavours {
        set vt [dict get {L LVT R RVT SL SLVT} $flavour]
        foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    foreach memory {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
        read_liberty $lib_dir/$memory.lib
    }
    read_db $run_dir/layout/final.odb
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

set corner_name $::env(WORST_CORNER)
set side $::env(WORST_SIDE)
read_corner [dict get {SS SS FF FF} $corner_name] $run_dir/parasitics/$corner_name.spef
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

# Report the worst path to each of the worst endpoints of clk_core
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -path_group clk_core \
    -format full_clock_expanded -fields {fanout} -digits 4 > $out_dir/${corner_name}_$side.rpt
puts "worst paths: wrote $out_dir/${corner_name}_$side.rpt"
