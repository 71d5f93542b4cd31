# Release 1.4 patch netlist, read after release 1.3's
# cell NAME TYPE clock=DOMAIN [register=RTL] PIN=NET ...
#                                             a spare of TYPE takes the cell; a flop names its RTL register
# move INSTANCE/PIN NET                        a base pin leaves its net for a patch net
# @INSTANCE/PIN names the base net on that pin; other names are patch nets.

# Open the transform's clock gate in reset
# The reset is taken from the nearest transform register on the core reset tree.
cell fft_in_reset inv_2 clock=clk A=@u_fft.input_data[21]/RESET_B Y=fft_in_reset
cell fft_gate_enable or2_1 clock=clk A=@u_fft.u_clock_gate.u_gate/GATE B=fft_in_reset X=fft_gate_enable
move u_fft.u_clock_gate.u_gate/GATE fft_gate_enable

# Open the tail unit's clock gate in reset
cell tail_in_reset inv_2 clock=clk A=@u_tail.pending_count[1]/RESET_B Y=tail_in_reset
cell tail_gate_enable or2_1 clock=clk A=@u_tail.u_clock_gate.u_gate/GATE B=tail_in_reset X=tail_gate_enable
move u_tail.u_clock_gate.u_gate/GATE tail_gate_enable

# Open the weight unit's clock gate in reset
cell weight_in_reset inv_2 clock=clk A=@u_weight.pre_step[0]/RESET_B Y=weight_in_reset
cell weight_gate_enable or2_1 clock=clk A=@u_weight.u_clock_gate.u_gate/GATE B=weight_in_reset X=weight_gate_enable
move u_weight.u_clock_gate.u_gate/GATE weight_gate_enable
