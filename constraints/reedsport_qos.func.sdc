# Reedsport-QOS functional mode

# Core clock
create_clock -name clk_core -period 1066.667 [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock, asynchronous to the core
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 32 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Select the synchronized resets over the scan bypass
set_case_analysis 0 [get_ports scan_mode]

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

# NoC port
set noc_inputs [get_ports {
    noc_arvalid noc_arid* noc_araddr* noc_arlen* noc_arsize* noc_arburst* noc_aruser*
    noc_awvalid noc_awid* noc_awaddr* noc_awlen* noc_awsize* noc_awburst* noc_awuser*
    noc_wvalid noc_wdata* noc_wstrb* noc_wlast
    noc_rready noc_bready
}]
set noc_outputs [get_ports {
    noc_arready noc_awready noc_wready
    noc_rvalid noc_rid* noc_rdata* noc_rresp* noc_rlast
    noc_bvalid noc_bid* noc_bresp*
}]
set_input_delay {*}$core_reference -max 430 $noc_inputs
set_input_delay {*}$core_reference -min 0 $noc_inputs
set_output_delay {*}$core_reference -max 430 $noc_outputs
set_output_delay {*}$core_reference -min 0 $noc_outputs

# Scheduler port
set sch_inputs [get_ports {
    sch_arready sch_awready sch_wready
    sch_rvalid sch_rid* sch_rdata* sch_rresp* sch_rlast
    sch_bvalid sch_bid* sch_bresp*
    sch_pressure
}]
set sch_outputs [get_ports {
    sch_arvalid sch_arid* sch_araddr* sch_arlen* sch_arsize* sch_arburst* sch_arqos*
    sch_awvalid sch_awid* sch_awaddr* sch_awlen* sch_awsize* sch_awburst* sch_awqos*
    sch_wvalid sch_wdata* sch_wstrb* sch_wlast
    sch_rready sch_bready
}]
set_input_delay {*}$core_reference -max 480 $sch_inputs
set_input_delay {*}$core_reference -min 0 $sch_inputs
set_output_delay {*}$core_reference -max 480 $sch_outputs
set_output_delay {*}$core_reference -min 0 $sch_outputs

# Frame starts
set_input_delay {*}$core_reference -max 590 [get_ports frame_start*]
set_input_delay {*}$core_reference -min 0 [get_ports frame_start*]

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_reference -max 5000 $reg_inputs
set_input_delay {*}$register_reference -min 0 $reg_inputs
set_output_delay {*}$register_reference -max 5000 $reg_outputs
set_output_delay {*}$register_reference -min 0 $reg_outputs

# Scan ports, chains 0 to 15 on the core clock and chain 16 on the register clock
set core_scan_in {}
set core_scan_out {}
for {set scan_chain 0} {$scan_chain < 16} {incr scan_chain} {
    lappend core_scan_in [get_ports "scan_in\[$scan_chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$scan_chain\]"]
}
set_input_delay {*}$core_reference -max 430 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 430 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$register_reference -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_reference -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_reference -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_reference -min 0 [get_ports {scan_out[16]}]

# Resets
# Bound the asynchronous reset pins, which reach the reset synchronizers and, through their clear arcs, the first retiming flops.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Take no removal check on the asynchronous reset pins, because the synchronizers release the resets.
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
