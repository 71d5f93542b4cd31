// Output FIFO and pipeline advance

module fde_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        chip_push,
  input  logic [2:0]  chip_user,
  input  logic        chip_last,
  input  logic [31:0] chip_data,
  output logic        issue_advance,
  output logic        advance,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [2:0]  out_user,
  output logic        out_last,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int DEPTH = 8;

  logic [35:0] entries [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;
  logic [35:0] head;
  logic        fifo_clk;

  // Store chips
  // Gate only the entries. The pointers, the count and the advance flags stay on clk, because
  // issue_advance must be recomputed in cycles without a push or a pop.
  fde_clock_gate u_fifo_gate (
    .clock      (clk),
    .enable     (chip_push),
    .test_enable(scan_mode),
    .gated_clock(fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (chip_push) begin
      entries[write_pointer] <= {chip_user, chip_last, chip_data};
    end
  end

  assign pop = out_valid && out_ready;
  assign count_next = count + 4'(chip_push) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (chip_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  // Drive the output port
  // User and last are forced to 0 while the FIFO is empty, so these control outputs are never
  // unknown after reset although the entries have no reset.
  assign head = entries[read_pointer];
  assign out_valid = count != 4'd0;
  assign out_user = out_valid ? head[35:33] : 3'd0;
  assign out_last = out_valid && head[32];
  assign out_i = head[31:16];
  assign out_q = head[15:0];

  // Freeze the job pipeline ahead of a full FIFO
  // The issue stage stops one cycle before the rest, and a chip can still arrive in each of
  // the next two cycles, so the issue stage runs only while both would fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_advance <= 1'b1;
      advance <= 1'b1;
    end else begin
      issue_advance <= (count_next + 4'(issue_advance)) < 4'(DEPTH);
      advance <= issue_advance;
    end
  end

  // Check the FIFO bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      output_overflow_check: assert (!(chip_push && count == 4'(DEPTH)))
        else $error("output FIFO overflow");
    end
  end

endmodule
