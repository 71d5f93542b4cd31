# Release 1.4 patch netlist, read after release 1.3's
# cell NAME TYPE clock=DOMAIN [register=RTL] PIN=NET ...
#                                             a spare of TYPE takes the cell; a flop names its RTL register
# move INSTANCE/PIN NET                        a base pin leaves its net for a patch net
# @INSTANCE/PIN names the base net on that pin; other names are patch nets.

# Open the tail unit's clock gate in reset
# The gate's enable runs on Metal5 from its nand3 driver, so the reset enters at the nand3's B input.
cell tail_enable_term and2_1 clock=clk A=@_195238_/B B=@u_tail.occupied[0]/RESET_B X=tail_enable_term
move _195238_/B tail_enable_term

# Open the weight unit's clock gate in reset
# The same holds for its nand3b driver.
cell weight_enable_term and2_1 clock=clk A=@_194993_/B B=@u_weight.busy/RESET_B X=weight_enable_term
move _194993_/B weight_enable_term

# Open the transform's clock gate in reset
# Its enable and the repeater input before it both run on Metal5, so the gate's enable wire is routed
# again on Metal1 to Metal4 to an or2 beside the gate.
cell fft_in_reset inv_2 clock=clk A=@u_fft.g_stage[4].g_twiddle.u_multiplier.out_scale[5]/RESET_B Y=fft_in_reset
cell fft_gate_enable or2_1 clock=clk A=@u_fft.u_clock_gate.u_gate/GATE B=fft_in_reset X=fft_gate_enable
move u_fft.u_clock_gate.u_gate/GATE fft_gate_enable
