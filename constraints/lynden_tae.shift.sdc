# Lynden-TAE scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Pass scan_clk through both clock muxes to the core and ring registers, and
# put every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clocks low: the muxes block them in this mode, and the
# tester leaves them at rest while it shifts.
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports ring_clk]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold the functional inputs at 0: the tester keeps them still while it
# shifts, and every flop takes its scan input anyway. This comes before the
# mean clock arrival is taken, so that its reference register is one that
# the scan clock reaches with these inputs held.
set data_inputs [get_ports {cmd_valid cmd_data[*] event_valid event_data[*]
    north_req_ready north_fill_valid north_fill_data[*] north_fill_id[*]
    rsp0_ready rsp1_ready ring_in_valid ring_in_data[*]}]
set_case_analysis 0 $data_inputs

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan_clk: south edge, scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# Bound the functional outputs to one scan period, with no hold: the
# tester does not sample them while it shifts.
set data_outputs [get_ports {cmd_ready event_ready
    north_req_valid north_req_write north_req_addr[*] north_req_data[*] north_req_id[*] north_fill_ready
    rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*] ring_out_valid ring_out_data[*]}]
set_output_delay -clock scan_clk 0 $data_outputs
set_max_delay -ignore_clock_latency -to $data_outputs 10000
set_false_path -hold -to $data_outputs

# The reset pins are asynchronous to the scan clock and enter through
# synchronizers. Bound their paths to one core period, as in the
# functional mode, and drop hold, which an asynchronous input does not have.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock scan_clk 0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs 1176
set_false_path -hold -from $reset_inputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have typical views only, so they carry twice the derate.
set memory_macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set_timing_derate -early 0.90 -cell_delay $memory_macros
set_timing_derate -late 1.10 -cell_delay $memory_macros
