// Transform delay line

module fde_fft_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] head_data
);

  if (DEPTH == 64) begin : g_sram

    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [31:0] read_data;
    logic [31:0] capture;

    // Read the word written 62 job cycles ago. The macro read and the
    // capture register add the last two cycles. The macro runs on the free
    // clock and is only accessed with advance, so its held read data stays
    // valid across a freeze until the gated capture register takes it.
    assign read_pointer = write_pointer + 6'd2;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 6'd1;
      end
    end

    fde_sram_2p_256x32 u_delay_line (
      .clk          (clk),
      .write_enable (advance),
      .write_address({2'b00, write_pointer}),
      .write_data   (push_data),
      .read_enable  (advance),
      .read_address ({2'b00, read_pointer}),
      .read_data    (read_data)
    );

    // Capture macro output
    always_ff @(posedge gated_clk) begin
      capture <= read_data;
    end

    assign head_data = capture;

  end else begin : g_flops

    logic [31:0] line [DEPTH];

    // Shift on every job cycle
    always_ff @(posedge gated_clk) begin
      line[0] <= push_data;
      for (int i = 1; i < DEPTH; i++) begin
        line[i] <= line[i - 1];
      end
    end

    assign head_data = line[DEPTH - 1];

  end

endmodule
