# Release 1.3 patch netlist
# cell NAME TYPE clock=DOMAIN [register=RTL] PIN=NET ...
#                                             a spare of TYPE takes the cell; a flop names its RTL register
# move INSTANCE/PIN NET                        a base pin leaves its net for a patch net
# @INSTANCE/PIN names the base net on that pin; other names are patch nets.

# Compare the valid bits of each status word
cell valid_diff0 xor2_1 clock=hclk A=@u_status_sync.holding[48]/Q B=@u_status_sync.status_valid[0]/Q X=valid_diff0
cell valid_diff1 xor2_1 clock=hclk A=@u_status_sync.holding[49]/Q B=@u_status_sync.status_valid[1]/Q X=valid_diff1
cell valid_diff2 xor2_1 clock=hclk A=@u_status_sync.holding[50]/Q B=@u_status_sync.status_valid[2]/Q X=valid_diff2
cell valid_same3 xnor2_1 clock=hclk A=@u_status_sync.holding[51]/Q B=@u_status_sync.status_valid[3]/Q Y=valid_same3
cell valid_same4 xnor2_1 clock=hclk A=@u_status_sync.holding[52]/Q B=@u_status_sync.status_valid[4]/Q Y=valid_same4
cell valid_same5 xnor2_1 clock=hclk A=@u_status_sync.holding[53]/Q B=@u_status_sync.status_valid[5]/Q Y=valid_same5
cell valid_low_same nor3_1 clock=hclk A=valid_diff0 B=valid_diff1 C=valid_diff2 Y=valid_low_same
cell valid_high_diff nand3_1 clock=hclk A=valid_same3 B=valid_same4 C=valid_same5 Y=valid_high_diff
cell valid_high_same inv_2 clock=hclk A=valid_high_diff Y=valid_high_same

# Flag a change on a loaded word after the first since hresetn
# The bus_first flop sets on reset, so synthesis keeps it inverted; its true value is the inverter's output.
cell compare_valid_n or2_1 clock=hclk A=@place27634/X B=@_195250_/Y X=compare_valid_n
cell valid_change_next a21oi_1 clock=hclk A1=valid_low_same A2=valid_high_same B1=compare_valid_n Y=valid_change_next
cell valid_change_flag sdfrbpq_1 clock=hclk register=u_status_sync.valid_change_event D=valid_change_next RESET_B=@u_status_sync.drop_change_event/RESET_B Q=valid_change_event

# Write IRQ_ENABLE[2]
cell enable_valid_next mux2_1 clock=hclk A0=@input29801/X A1=irq_enable_valid S=@_249088_/Y X=enable_valid_next
cell irq_enable_valid sdfrbpq_1 clock=hclk register=u_regfile.irq_enable_valid D=enable_valid_next RESET_B=@u_regfile.irq_enable[0]/RESET_B Q=irq_enable_valid

# Set and clear IRQ_STATUS[2]
# Held Metal2 covers the output of every o21ai spare near the register file, so the clear term is an or2
# and a nand2.
cell hwdata2_n inv_2 clock=hclk A=@input29801/X Y=hwdata2_n
cell clear_valid_n or2_1 clock=hclk A=@_193902_/Y B=hwdata2_n X=clear_valid_n
cell status_valid_keep_n nand2_1 clock=hclk A=irq_status_valid B=clear_valid_n Y=status_valid_keep_n
cell valid_change_n inv_2 clock=hclk A=valid_change_event Y=valid_change_n
cell status_valid_next nand2_1 clock=hclk A=status_valid_keep_n B=valid_change_n Y=status_valid_next
cell irq_status_valid sdfrbpq_1 clock=hclk register=u_regfile.irq_status[2] D=status_valid_next RESET_B=@u_regfile.irq_enable[0]/RESET_B Q=irq_status_valid

# Add bit 2 to irq at the input of its o21ai
cell irq_valid_n nand2_1 clock=hclk A=irq_status_valid B=irq_enable_valid Y=irq_valid_n
cell irq_term and2_1 clock=hclk A=@_195467_/Y B=irq_valid_n X=irq_term
move _195468_/B1 irq_term

# Read back bit 2 of IRQ_ENABLE and IRQ_STATUS at the input of the hrdata[2] nand3
cell read_valid_n a22oi_1 clock=hclk A1=@_144918_/Y A2=irq_enable_valid B1=@_144906_/Y B2=irq_status_valid Y=read_valid_n
cell read_term and2_1 clock=hclk A=@_144887_/Y B=read_valid_n X=read_term
move _144888_/C read_term
