// Clock gate cell model for unit tests

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_latch;

endmodule
