// Weight unit

module fde_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [31:0] cfg_noise,

  // combiner reads
  input  logic        comb_read,
  input  logic        comb_memory,
  input  logic [8:0]  comb_address,
  output logic [63:0] weights_read_data0,
  output logic [63:0] weights_read_data1,

  // T-job writes
  input  logic        t_write,
  input  logic        t_memory,
  input  logic [8:0]  t_address,
  input  logic [31:0] t_data,
  input  logic        t_upper,

  // control
  input  logic        start,
  input  logic [2:0]  start_slot,
  output logic        busy,
  output logic        done
);

  localparam logic [7:0] WORDS = 8'd128;

  logic        gated_clk;

  // slot and noise of the running tap set
  logic        memory;
  logic [1:0]  quarter;
  logic [31:0] noise;
  logic [7:0]  read_count;
  logic [7:0]  write_count;

  // memory arbitration
  logic [1:0]  job_access;
  logic [1:0]  job_read;
  logic        unit_free;
  logic        read_request;
  logic        write_request;
  logic        read_grant;
  logic        write_grant;
  logic        fetch;
  logic [63:0] read_data [2];

  // squares and normalization
  logic        pre_busy;
  logic        pre_full;
  logic [2:0]  pre_step;
  logic [63:0] captured [2];
  logic [63:0] pre_word;
  logic [15:0] component;
  logic [30:0] square;
  logic [33:0] energy;
  logic [33:0] energy_nonzero;
  logic [5:0]  pre_zeros;
  logic [33:0] normalized;

  // reciprocal
  logic        divide_start;
  logic        divide_busy;
  logic        divide_loaded;
  logic [63:0] divide_word;
  logic [5:0]  divide_zeros;
  logic [17:0] reciprocal;

  // weights
  logic        post_take;
  logic        post_busy;
  logic        post_full;
  logic [2:0]  post_step;
  logic [63:0] post_word;
  logic [17:0] post_reciprocal;
  logic [5:0]  post_zeros;
  logic        post_large;
  logic [4:0]  post_shift;
  logic signed [16:0] factor;
  logic signed [34:0] product;
  logic signed [34:0] shifted;
  logic        shifted_large;
  logic [15:0] weight;

  // Gate the clock while idle
  fde_clock_gate u_clock_gate (
    .clock      (clk),
    .enable     (start || busy || done),
    .test_enable(scan_mode),
    .gated_clock(gated_clk)
  );

  // Hold the slot and the noise variance of the set
  always_ff @(posedge gated_clk) begin
    if (start) begin
      memory <= start_slot[2];
      quarter <= start_slot[1:0];
      noise <= cfg_noise;
    end
  end

  // Count words read and written
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      read_count <= '0;
      write_count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        read_count <= '0;
        write_count <= '0;
      end
      if (read_grant) begin
        read_count <= read_count + 8'd1;
      end
      if (write_grant) begin
        write_count <= write_count + 8'd1;
        if (write_count == WORDS - 8'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Give the job pipeline priority on both macros
  assign job_read[0] = comb_read && !comb_memory;
  assign job_read[1] = comb_read && comb_memory;
  assign job_access[0] = job_read[0] || (t_write && !t_memory);
  assign job_access[1] = job_read[1] || (t_write && t_memory);
  assign unit_free = !job_access[memory];
  assign write_request = post_full;
  assign read_request = busy && !fetch && !pre_busy && !pre_full && (read_count != WORDS) && !write_request;
  assign write_grant = write_request && unit_free;
  assign read_grant = read_request && unit_free;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic        unit_access;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic [63:0] bit_mask;

    assign unit_access = (memory == 1'(m)) && (read_grant || write_grant);

    always_comb begin
      if (job_access[m]) begin
        address = job_read[m] ? comb_address : t_address;
        write_data = {t_data, t_data};
        bit_mask = t_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else begin
        address = {quarter, write_grant ? write_count[6:0] : read_count[6:0]};
        write_data = post_word;
        bit_mask = '1;
      end
    end

    fde_sram_1p_512x64 u_weights (
      .clk       (clk),
      .enable    (job_access[m] || unit_access),
      .write     (job_access[m] ? !job_read[m] : write_grant),
      .address   (address),
      .write_data(write_data),
      .bit_mask  (bit_mask),
      .read_data (read_data[m])
    );
  end

  assign weights_read_data0 = read_data[0];
  assign weights_read_data1 = read_data[1];

  // Capture H0 and H1, then sum the squares
  function automatic logic [5:0] leading_zeros(input logic [33:0] value);
    leading_zeros = 6'd33;
    for (int b = 0; b < 34; b++) begin
      if (value[b]) begin
        leading_zeros = 6'(33 - b);
      end
    end
  endfunction

  always_comb begin
    case (pre_step[1:0])
      2'd0: component = pre_word[63:48];
      2'd1: component = pre_word[47:32];
      2'd2: component = pre_word[31:16];
      default: component = pre_word[15:0];
    endcase
  end

  assign energy_nonzero = (energy == 34'd0) ? 34'd1 : energy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      pre_busy <= 1'b0;
      pre_full <= 1'b0;
      pre_step <= '0;
    end else begin
      fetch <= read_grant;
      if (fetch) begin
        pre_busy <= 1'b1;
        pre_step <= '0;
      end else if (pre_busy) begin
        pre_step <= pre_step + 3'd1;
        if (pre_step == 3'd6) begin
          pre_busy <= 1'b0;
          pre_full <= 1'b1;
        end
      end
      if (divide_start) begin
        pre_full <= 1'b0;
      end
    end
  end

  // Register each macro output on its own to keep logic off the read path
  for (genvar m = 0; m < 2; m++) begin : g_capture
    always_ff @(posedge gated_clk) begin
      if (fetch && (memory == 1'(m))) begin
        captured[m] <= read_data[m];
      end
    end
  end

  assign pre_word = captured[memory];

  always_ff @(posedge gated_clk) begin
    if (fetch) begin
      energy <= {2'b00, noise};
    end
    if (pre_busy) begin
      square <= 31'($signed(component) * $signed(component));
      if ((pre_step >= 3'd1) && (pre_step <= 3'd4)) begin
        energy <= energy + {3'b000, square};
      end
      if (pre_step == 3'd5) begin
        pre_zeros <= leading_zeros(energy_nonzero);
      end
      if (pre_step == 3'd6) begin
        normalized <= energy_nonzero << pre_zeros;
      end
    end
  end

  // Overlap the divider with the other stages
  assign post_take = divide_loaded && !divide_busy && !post_busy && !post_full;
  assign divide_start = pre_full && (!divide_loaded || post_take);

  fde_divider u_divider (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .divisor (normalized),
    .busy    (divide_busy),
    .quotient(reciprocal)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_loaded <= 1'b0;
    end else if (divide_start) begin
      divide_loaded <= 1'b1;
    end else if (post_take) begin
      divide_loaded <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (divide_start) begin
      divide_word <= pre_word;
      divide_zeros <= pre_zeros;
    end
  end

  // Scale each component by the reciprocal
  always_comb begin
    case (post_step[1:0])
      2'd0: factor = $signed({post_word[63], post_word[63:48]});
      2'd1: factor = -$signed({post_word[47], post_word[47:32]});
      2'd2: factor = $signed({post_word[31], post_word[31:16]});
      default: factor = -$signed({post_word[15], post_word[15:0]});
    endcase
  end

  // Saturate directly for z >= 26, where |h * R| is at least 2^16 before the left shift.
  assign post_large = (post_zeros >= 6'd26);
  assign post_shift = 5'(6'd25 - post_zeros);

  function automatic logic [15:0] round_weight(input logic signed [34:0] value, input logic saturate);
    logic signed [34:0] rounded;
    if (saturate) begin
      if (value > 0) begin
        return 16'h7fff;
      end else if (value < 0) begin
        return 16'h8000;
      end else begin
        return 16'h0000;
      end
    end
    rounded = (value + 35'sd1) >>> 1;
    if (rounded > 35'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -35'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  assign weight = round_weight(shifted, shifted_large);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_busy <= 1'b0;
      post_full <= 1'b0;
      post_step <= '0;
    end else begin
      if (post_take) begin
        post_busy <= 1'b1;
        post_step <= '0;
      end else if (post_busy) begin
        post_step <= post_step + 3'd1;
        if (post_step == 3'd5) begin
          post_busy <= 1'b0;
          post_full <= 1'b1;
        end
      end
      if (write_grant) begin
        post_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (post_take) begin
      post_word <= divide_word;
      post_reciprocal <= reciprocal;
      post_zeros <= divide_zeros;
    end
    if (post_busy) begin
      product <= 35'(factor * $signed({1'b0, post_reciprocal}));
      shifted <= post_large ? product : (product >>> post_shift);
      shifted_large <= post_large;
      case (post_step)
        3'd2: post_word[63:48] <= weight;
        3'd3: post_word[47:32] <= weight;
        3'd4: post_word[31:16] <= weight;
        3'd5: post_word[15:0] <= weight;
        default: ;
      endcase
    end
  end

  // Check the finishing deadline and the port rules
  logic [11:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (start) begin
      elapsed <= 12'd1;
    end else if (busy) begin
      elapsed <= elapsed + 12'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!busy || (elapsed < 12'd3300));
      assert (!(start && busy));
      assert (!(comb_read && t_write && (comb_memory == t_memory)));
    end
  end

endmodule
