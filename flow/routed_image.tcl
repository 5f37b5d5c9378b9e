# Reedsport-QOS routed layout picture

source [file join [file dirname [info script]] settings.tcl]
set flow_out $::env(FLOW_OUT)
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
    read_lef $lef_dir/$memory.lef
}
read_def $flow_out/final.def

# Show the signal wires over the cells, without the supply mesh and the fillers
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Instances/Physical/*" false
    "Instances/*" true "Misc/Instances/Pins" false "Layers/M8" false "Layers/M9" false
} {
    lappend options -display_option [list $control $value]
}
save_image -width 1600 {*}$options $flow_out/routed.png
puts "picture: $flow_out/routed.png"
