// Carry-save adder tree

module fde_fft_compressor #(
  parameter int ROWS = 18,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int l = 0; l < ROWS; l++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two per level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (l == 0) begin : g_first
      assign level_rows = rows;
    end else begin : g_next
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[l - 1].level_rows[3 * g];
        assign y = g_level[l - 1].level_rows[3 * g + 1];
        assign z = g_level[l - 1].level_rows[3 * g + 2];
        assign level_rows[2 * g] = x ^ y ^ z;
        assign level_rows[2 * g + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign level_rows[2 * GROUPS + r] = g_level[l - 1].level_rows[3 * GROUPS + r];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
