# Scan shift mode

# Core shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric shift clock
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Scan controls
# Hold scan mode on, which opens the clock gates and takes both resets straight from their ports
set_case_analysis 1 [get_ports scan_mode]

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

# Scan enable
set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0.0 -add_delay [get_ports scan_en]

# Core chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# Fabric chain
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester drives functional inputs and strobes functional outputs on the shift clock of their own domain
set core_inputs [get_ports {ant_valid ant0_i[*] ant0_q[*] ant1_i[*] ant1_q[*] tap_valid tap_user[*] tap_last tap_i[*] tap_q[*] out_ready}]
set core_outputs [get_ports {tap_ready out_valid out_user[*] out_last out_i[*] out_q[*]}]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$fabric_clock -max 10.0 $bus_inputs
set_input_delay {*}$fabric_clock -min 0.0 $bus_inputs
set_output_delay {*}$fabric_clock -max 10.0 $bus_outputs
set_output_delay {*}$fabric_clock -min 0.0 $bus_outputs

# Resets
# In scan mode rst_n drives every core register's reset directly and the tester holds it still while shifting, so bound it by one shift period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester releases rst_n between shift cycles, so its removal is not timed against the clock
set_false_path -hold -from [get_ports rst_n]
# In scan mode hresetn drives every fabric register's reset directly and the tester holds it still while shifting, so bound it by one shift period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports hresetn]
# The tester releases hresetn between shift cycles, so its removal is not timed against the clock
set_false_path -hold -from [get_ports hresetn]

# Clock crossings
# No chain crosses between the clocks, and capture across them goes through synchronizers, so one shift period bounds it
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The shift clocks are not aligned at the tester, so crossings get no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# No chain crosses between the clocks, and capture across them goes through synchronizers, so one shift period bounds it
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The shift clocks are not aligned at the tester, so crossings get no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
