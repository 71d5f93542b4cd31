# Functional mode

# Core clock
create_clock -name clk -period 8.680 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 13.020 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Scan controls
# Hold scan mode off, so that the clock gates follow their enables and the resets pass their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# Hold scan enable off, so that every register captures its functional input
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Antenna chips
set antenna_inputs [get_ports {ant_valid ant0_i[*] ant0_q[*] ant1_i[*] ant1_q[*]}]
set_input_delay {*}$core_clock -max 3.9 $antenna_inputs
set_input_delay {*}$core_clock -min 0.0 $antenna_inputs

# Channel taps
set tap_inputs [get_ports {tap_valid tap_user[*] tap_last tap_i[*] tap_q[*]}]
set_input_delay {*}$core_clock -max 4.3 $tap_inputs
set_input_delay {*}$core_clock -min 0.0 $tap_inputs
set_output_delay {*}$core_clock -max 4.3 [get_ports tap_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports tap_ready]

# Equalized chips
set chip_outputs [get_ports {out_valid out_user[*] out_last out_i[*] out_q[*]}]
set_input_delay {*}$core_clock -max 3.5 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 3.5 $chip_outputs
set_output_delay {*}$core_clock -min 0.0 $chip_outputs

# AHB-Lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric_clock -max 6.5 $bus_inputs
set_input_delay {*}$fabric_clock -min 0.0 $bus_inputs
set_output_delay {*}$fabric_clock -max 6.5 $bus_outputs
set_output_delay {*}$fabric_clock -min 0.0 $bus_outputs

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# In this mode scan_in reaches only the idle scan input of each chain's first register, so one core period bounds it
set_max_delay 8.680 -ignore_clock_latency -from $scan_inputs
# The tester leaves scan_in still outside scan test, so it needs no hold check
set_false_path -hold -from $scan_inputs
# In this mode scan_out only mirrors the last register of its chain and is not read, so one core period bounds it
set_max_delay 8.680 -ignore_clock_latency -to $scan_outputs
# Nothing samples scan_out outside scan test, so it needs no hold check
set_false_path -hold -to $scan_outputs

# Resets
# rst_n is asserted asynchronously and reaches only its synchronizer, so bound it by one core period
set_max_delay 8.680 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes the release of rst_n, so its removal needs no hold check at the port
set_false_path -hold -from [get_ports rst_n]
# hresetn is asserted asynchronously and reaches only its synchronizer, so bound it by one fabric period
set_max_delay 13.020 -ignore_clock_latency -from [get_ports hresetn]
# The synchronizer retimes the release of hresetn, so its removal needs no hold check at the port
set_false_path -hold -from [get_ports hresetn]

# Clock crossings
# Configuration words wait in a holding register for two core cycles of handshake, so one core period bounds them
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous and every crossing ends in a synchronizer or a handshake-loaded register
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status words wait in a holding register for two fabric cycles of handshake, so one core period bounds them
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous and every crossing ends in a synchronizer or a handshake-loaded register
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
