# Reedsport-QOS scan shift mode

# Core clock, at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock, asynchronous to the core
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 32 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Shift every chain
set_case_analysis 1 [get_ports scan_en]
# Take the resets straight from the pins, around the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories twice as much, because their views are typical only
set typical_macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set register_reference [at_mean_arrival clk_reg]

# Data ports, each at 30% of the shift period on its own clock
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set core_inputs {}
foreach input [all_inputs] {
    set input_name [get_full_name $input]
    if {[string match {clk_*} $input_name] || [string match {rst_*} $input_name] || $input_name in {scan_en scan_mode}} continue
    if {$input ni $reg_inputs} { lappend core_inputs $input }
}
set core_outputs {}
foreach output [all_outputs] {
    if {$output ni $reg_outputs} { lappend core_outputs $output }
}
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$register_reference -max 3000 $reg_inputs
set_input_delay {*}$register_reference -min 0 $reg_inputs
set_output_delay {*}$register_reference -max 3000 $reg_outputs
set_output_delay {*}$register_reference -min 0 $reg_outputs

# Resets
# Bound the asynchronous reset pins, which reach every register through the scan bypass here.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Take no hold check on the asynchronous reset pins, which stay still while the chains shift.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossings
set reg_port u_regulation.u_reg_port
set request_sync [get_cells $reg_port.u_request_sync.meta_q*]
set ack_sync [get_cells $reg_port.u_ack_sync.meta_q*]
set reset_sync [get_cells $reg_port.u_core_reset_sync.meta_q*]
set command_bus [get_cells "$reg_port.write_q* $reg_port.address_q* $reg_port.wdata_q*"]
set read_data [get_cells $reg_port.core_rdata*]

# Bound the request level into its core synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
# Take no hold check into the request synchronizer, whose clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync

# Bound the held command bus, which the core reads at least two edges after it sees the request.
set_max_delay 1000 -ignore_clock_latency -from $command_bus -to [get_clocks clk_core]
# Take no hold check on the command bus, which stays still while the core reads it.
set_false_path -hold -from $command_bus -to [get_clocks clk_core]

# Bound the acknowledge and core reset levels into their register clock synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to "$ack_sync $reset_sync"
# Take no hold check into the acknowledge and core reset synchronizers, whose clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to "$ack_sync $reset_sync"

# Bound the held read data, which the register clock takes after it sees the acknowledge.
set_max_delay 1000 -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
# Take no hold check on the read data, which stays still while the register clock takes it.
set_false_path -hold -from $read_data -to [get_clocks clk_reg]
