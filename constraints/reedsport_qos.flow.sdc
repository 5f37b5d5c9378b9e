# Reedsport-QOS layout constraints

# Start from the functional mode, read from the project root where every layout stage runs
source constraints/reedsport_qos.func.sdc

# Leave scan_en free in layout so that the shift paths get hold repair and scan_en gets a buffer tree
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max 430 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# Bound scan_en into the register clock chain, which it reaches across the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
# Take no hold check from scan_en into the register clock chain, because scan_en stays still while that clock runs.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_reg]
