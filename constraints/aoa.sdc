# Constraints common to both modes, sourced after the clocks and case analysis

# core_clk
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
set_clock_uncertainty -setup 0.375 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design limit, the cells' own
set_max_capacitance 0.3 [current_design]

# The SRAM's read data pins are held to the macro's own limit, 64 fF, up to
# which its clock-to-output table is characterised. The Liberty that the flow
# reads writes that limit as 6.4e-14, a unit slip, so sign-off lists the pins
# and holds them to this line instead.
set_max_capacitance 0.064 [get_pins {*u_macro/A_DOUT*}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# west: samples
set west_inputs [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core_outside -max 2.5 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# north: descriptors and claimed positions
set north_inputs [get_ports {dsc_valid dsc_tag* dsc_age* dsc_long dsc_pos_expected dsc_bits* dsc_reserved* pos_valid pos_tag* pos_x* pos_y* pos_z*}]
set north_outputs [get_ports {dsc_ready pos_ready}]
set_input_delay {*}$core_outside -max 2.8 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max 2.8 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# north to south: crossing bus
set_input_delay {*}$core_outside -max 3.4 [get_ports xbus_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports xbus_in*]
set_output_delay {*}$core_outside -max 3.4 [get_ports xbus_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports xbus_out*]

# south: reports
set_input_delay {*}$core_outside -max 3.1 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 3.1 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data*}]

# east: AHB-Lite, interrupt and the bus reset on fabric_clk
set east_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set east_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fabric_outside -max 5.6 $east_inputs
set_input_delay {*}$fabric_outside -min 0.0 $east_inputs
set_output_delay {*}$fabric_outside -max 5.6 $east_outputs
set_output_delay {*}$fabric_outside -min 0.0 $east_outputs

# west: scan, chain 0 on fabric_clk and chains 1 to 15 on core_clk
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[0]}]
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# core reset
# core_rst_n is asynchronous to both clocks. In functional mode it reaches
# only reset_sync, in test mode every core register, so its paths get a bound
# instead of a port budget and no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock domain crossings
# The request, acknowledge, interrupt and both reset levels each enter the
# other domain at the first stage of a sync_2ff. Their paths are bounded to
# one core_clk period, so that they settle well within the two stages, and
# have no hold check, since the clocks keep no phase.
set sync_inputs [get_pins {u_ahb_bridge.*_sync.stage1*/D}]
set_max_delay 6.25 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Address, direction and write data wait in fabric registers while the
# request passes its synchronizer, so they are stable for at least two
# core_clk cycles before the core side samples them.
set fabric_bundle [get_cells {u_ahb_bridge.u_fabric_side.req_addr* u_ahb_bridge.u_fabric_side.req_write* u_ahb_bridge.u_fabric_side.req_wdata*}]
set_max_delay 6.25 -ignore_clock_latency -from $fabric_bundle -to [get_clocks core_clk]
set_false_path -hold -from $fabric_bundle -to [get_clocks core_clk]

# Read data and the error bit wait in core registers while the acknowledge
# passes its synchronizer, so they are stable for at least two fabric_clk
# cycles before the fabric side samples them.
set core_bundle [get_cells {u_ahb_bridge.u_core_side.ack_rdata* u_ahb_bridge.u_core_side.ack_error*}]
set_max_delay 6.25 -ignore_clock_latency -from $core_bundle -to [get_clocks fabric_clk]
set_false_path -hold -from $core_bundle -to [get_clocks fabric_clk]
