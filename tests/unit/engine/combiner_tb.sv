// Combiner arithmetic test

module combiner_tb;

  localparam int VECTORS = 20000;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        advance = 1'b1;
  logic        weights_select;
  logic [63:0] weights0;
  logic [63:0] weights1;
  logic [31:0] spectrum0;
  logic [31:0] spectrum1;
  logic        direct_select;
  logic [31:0] direct_data;
  logic [31:0] bin_data;
  logic [31:0] expected [$];
  logic        select_by_vector [VECTORS];
  logic [31:0] data_by_vector [VECTORS];
  int          errors = 0;
  int          checked = 0;

  fde_combiner dut (
    .clk           (clk),
    .advance       (advance),
    .weights_select(weights_select),
    .weights0      (weights0),
    .weights1      (weights1),
    .spectrum0     (spectrum0),
    .spectrum1     (spectrum1),
    .direct_select (direct_select),
    .direct_data   (direct_data),
    .bin_data      (bin_data)
  );

  // Round by 2^11, shift by 12 and saturate
  function automatic logic [15:0] round12(input longint value);
    longint shifted;
    shifted = (value + 2048) >>> 12;
    if (shifted > 32767) begin
      return 16'h7FFF;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  function automatic longint part(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  // Compute the combined bin the slow way
  function automatic logic [31:0] reference(input int n);
    logic [63:0] w;
    longint re;
    longint im;
    if (select_by_vector[n]) begin
      return data_by_vector[n];
    end
    w = weights_select ? weights1 : weights0;
    re = part(w[63:48]) * part(spectrum0[31:16]) - part(w[47:32]) * part(spectrum0[15:0])
       + part(w[31:16]) * part(spectrum1[31:16]) - part(w[15:0]) * part(spectrum1[15:0]);
    im = part(w[63:48]) * part(spectrum0[15:0]) + part(w[47:32]) * part(spectrum0[31:16])
       + part(w[31:16]) * part(spectrum1[15:0]) + part(w[15:0]) * part(spectrum1[31:16]);
    return {round12(re), round12(im)};
  endfunction

  // Pick operands, extremes first
  // The direct sample joins at the last stage, so it is kept with its vector and applied two
  // steps after the operands.
  task automatic pick(input int n);
    logic [15:0] extreme [4];
    extreme = '{16'h8000, 16'h7FFF, 16'hFFFF, 16'h0001};
    weights_select = 1'($urandom);
    select_by_vector[n] = ($urandom % 16) == 0;
    data_by_vector[n] = $urandom;
    if (n < 256) begin
      weights0 = {4{extreme[n % 4]}};
      weights1 = {4{extreme[(n / 4) % 4]}};
      spectrum0 = {extreme[(n / 16) % 4], extreme[(n / 64) % 4]};
      spectrum1 = {extreme[(n / 64) % 4], extreme[(n / 16) % 4]};
      select_by_vector[n] = 1'b0;
    end else begin
      weights0 = {$urandom, $urandom};
      weights1 = {$urandom, $urandom};
      spectrum0 = $urandom;
      spectrum1 = $urandom;
    end
  endtask

  // Apply vectors and compare after the pipeline
  initial begin
    $display("combiner_tb: %0d vectors, %0d extreme", VECTORS, 256);
    for (int n = 0; n < VECTORS + LATENCY; n++) begin
      if (n < VECTORS) begin
        pick(n);
        expected.push_back(reference(n));
      end
      direct_select = (n >= 2 && n - 2 < VECTORS) ? select_by_vector[n - 2] : 1'b0;
      direct_data = (n >= 2 && n - 2 < VECTORS) ? data_by_vector[n - 2] : 32'd0;
      if (n % 5 == 4) begin
        advance = 1'b0;
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        advance = 1'b1;
      end
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (n >= LATENCY - 1 && expected.size() > 0) begin
        logic [31:0] want;
        want = expected.pop_front();
        checked++;
        if (bin_data !== want) begin
          errors++;
          if (errors <= 5) begin
            $display("combiner_tb: ERROR vector %0d: got %08h, expected %08h", n - LATENCY + 1, bin_data, want);
          end
        end
      end
      if (n % 5000 == 4999) begin
        $display("combiner_tb: %0d vectors checked, %0d errors", checked, errors);
      end
    end
    if (errors == 0 && checked == VECTORS) begin
      $display("COMBINER PASS");
    end else begin
      $display("COMBINER FAIL (%0d errors in %0d)", errors, checked);
    end
    $finish;
  end

endmodule
