# Palette-EP functional mode

# fabric_clk
create_clock -name fabric_clk -period 8.333 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# sample_clk
create_clock -name sample_clk -period 18.084 [get_ports sample_clk]
set_clock_uncertainty -setup 0.54 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

# Hold scan_mode low so that the reset synchronizers are in the path and the scan ports, gated by it, stay constant.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every flop captures its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
# Limit fanout to the cells' own limit of 8, so that repair_design also splits the nets into SRAM mask pins.
set_max_fanout 8 [current_design]
# Limit the slew on the clock paths of both clocks (specification, Clock tree plan, release 1.1).
set_max_transition 0.5 -clock_path [get_clocks {fabric_clk sample_clk}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival sample_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Carrier input
set carrier_inputs [get_ports {carrier_valid carrier_symbol_start carrier_index[*] carrier_ref carrier_i[*] carrier_q[*]}]
set_input_delay {*}$sample_edge -max 7.2 $carrier_inputs
set_input_delay {*}$sample_edge -min 0.0 $carrier_inputs

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric_edge -max 4.2 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 4.2 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Echo stream
set_input_delay {*}$fabric_edge -max 3.75 [get_ports echo_ready]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports echo_ready]
set_output_delay {*}$fabric_edge -max 3.75 [get_ports {echo_valid echo_last echo_data[*]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {echo_valid echo_last echo_data[*]}]

# Reset pins
# Give the reset pins a zero arrival so that they start timed paths and the maximum delay below applies.
set_input_delay 0.0 -clock fabric_clk [get_ports fabric_rst_n]
set_input_delay 0.0 -clock sample_clk [get_ports sample_rst_n]
# Each reset pin changes without a clock and reaches only synchronizer first stages, those of its own
# pe_reset_sync and of the foreign side's pe_sync, so that the registers see the reset at clock edges alone.
# Bound it to the shorter period, that of fabric_clk, and leave hold to the synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {fabric_rst_n sample_rst_n}]
# Hold does not apply to an unclocked reset pin.
set_false_path -hold -from [get_ports {fabric_rst_n sample_rst_n}]

# Crossings between the clocks
# The clocks are asynchronous, and every path between them ends on a pe_sync first stage or on a register that reads
# an ingest FIFO word under a synchronized Gray pointer. One fabric_clk period bounds both directions, so the bits of
# a Gray pointer arrive within one cycle of the faster clock and a FIFO word is settled before its pointer is seen.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# Hold between asynchronous clocks has no defined edge pair, and the synchronizers make it irrelevant.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
