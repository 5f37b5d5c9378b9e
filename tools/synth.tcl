# Reedsport-QOS synthesis

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner cells of three threshold flavours
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}

# Bar the flop that has no scan twin, the scan flops that layout puts in, and the weakest sizes
set barred {*DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
read_liberty -dont_use $barred {*}$cell_libraries

# Read the memories last, because the first library sets the units
read_liberty $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers by name and polarity, so that the equivalence check and B0 can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set sources [split [string trim [read [open $::env(SYNTH_SOURCES)]]] "\n"]
set options {}
foreach dir $::env(SYNTH_INCLUDES) { lappend options -include $dir }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the registers that the B0 change taps, and stop if one has gone
foreach pattern $::env(SYNTH_KEEP) {
    set cells [get_cells $pattern]
    if {![llength $cells]} { error "no register matches $pattern" }
    set_dont_touch $cells
}

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -group_path_count 5 > $out/timing.txt
report_wns > $out/wns.txt
