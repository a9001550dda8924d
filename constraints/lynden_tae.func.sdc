# Lynden-TAE functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Select the functional clocks at both clock muxes and hold the scan enable
# low, so this mode times only what runs in the application.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low: it reaches the registers only through the muxes that
# test_mode now blocks, and the tester leaves it at rest in this mode.
set_case_analysis 0 [get_ports scan_clk]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# core_clk: west edge, commands and events
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {cmd_valid cmd_data[*] event_valid event_data[*]}]
set west_outputs [get_ports {cmd_ready event_ready}]
set_input_delay {*}$core_outside -max 530 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 530 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# core_clk: north edge, fill requests and fill data
set north_inputs [get_ports {north_req_ready north_fill_valid north_fill_data[*] north_fill_id[*]}]
set north_outputs [get_ports {north_req_valid north_req_write north_req_addr[*] north_req_data[*] north_req_id[*] north_fill_ready}]
set_input_delay {*}$core_outside -max 640 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 640 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# core_clk: east edge, response streams
set east_inputs [get_ports {rsp0_ready rsp1_ready}]
set east_outputs [get_ports {rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_input_delay {*}$core_outside -max 590 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 590 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# ring_clk: south edge, register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports: with scan_en held at 0 they carry no data, but the flops'
# scan inputs are checked whatever SE is. Treat the ports as static, as
# the resets below: bounded to one core period, with no hold.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock core_clk 0 $scan_inputs
set_output_delay -clock core_clk 0 $scan_outputs
set_max_delay -ignore_clock_latency -from $scan_inputs 1176
set_max_delay -ignore_clock_latency -to $scan_outputs 1176
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# The reset pins are asynchronous to both clocks and enter through
# synchronizers. Bound their paths to one core period, so every
# synchronizer sees a reset at the same edge, and drop hold, which an
# asynchronous input does not have. The bound also covers the power-on
# synchronizer's asynchronous clear (recovery) and the paths through it
# that close the core's handshake outputs.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from $reset_inputs 1176
set_false_path -hold -from $reset_inputs

# Crossings between ring_clk and core_clk carry held data qualified by a
# toggle that a two-flop synchronizer passes. Bound them to one core period,
# below the synchronizer's latency, so the data settles before the toggle
# is seen, and drop hold, since the domains have no phase relation.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1176
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have typical views only, so they carry twice the derate.
set memory_macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set_timing_derate -early 0.90 -cell_delay $memory_macros
set_timing_derate -late 1.10 -cell_delay $memory_macros
