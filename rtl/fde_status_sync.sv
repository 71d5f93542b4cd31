// Status counters and crossing to the bus clock

module fde_status_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [5:0]  valid,
  input  logic        drop_event,
  input  logic        tap_error_event,
  input  logic        block_event,

  input  logic        hclk,
  input  logic        hresetn,
  output logic [5:0]  status_valid,
  output logic [15:0] status_drops,
  output logic [15:0] status_tap_errors,
  output logic [15:0] status_blocks,
  output logic        drop_change_event,
  output logic        tap_error_change_event
);

  localparam int WIDTH = 55;

  logic [15:0]      drops;
  logic [15:0]      tap_errors;
  logic [15:0]      blocks;
  logic             first_word;
  logic [WIDTH-1:0] holding;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             start;
  logic             core_running;
  logic             load;
  logic             bus_first;
  logic             word_first;
  logic [5:0]       word_valid;
  logic [15:0]      word_drops;
  logic [15:0]      word_tap_errors;
  logic [15:0]      word_blocks;
  logic             compare;
  logic             holding_clk;
  logic             status_clk;

  // Count core events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 16'd0;
      tap_errors <= 16'd0;
      blocks <= 16'd0;
    end else begin
      if (drop_event) begin
        drops <= drops + 16'd1;
      end
      if (tap_error_event) begin
        tap_errors <= tap_errors + 16'd1;
      end
      if (block_event) begin
        blocks <= blocks + 16'd1;
      end
    end
  end

  // Send whenever idle
  assign start = core_running && !request && !acknowledge_synced;

  // Load holding register
  // Freeze the holding register during rst_n. The bus side may still be loading it from a
  // request that was in flight when the core reset hit.
  fde_clock_gate u_holding_gate (
    .clock      (clk),
    .enable     (start),
    .test_enable(scan_mode),
    .gated_clock(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (start) begin
      holding <= {first_word, valid, drops, tap_errors, blocks};
    end
  end

  // Drive request and first-word flag
  // Mark the first word after rst_n. The bus side must not take the cleared counts as a change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      first_word <= 1'b1;
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (start) begin
        request <= 1'b1;
        first_word <= 1'b0;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // Synchronize handshake levels
  // Leave these synchronizers without reset. Right after either reset they must show the live
  // level of the other side, because a stale zero would look like an idle handshake.
  fde_sync_bit u_request_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (request),
    .data_out(request_synced)
  );

  fde_sync_bit u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  assign load = request_synced && !acknowledge;

  assign word_first = holding[54];
  assign word_valid = holding[53:48];
  assign word_drops = holding[47:32];
  assign word_tap_errors = holding[31:16];
  assign word_blocks = holding[15:0];

  // Compare only against a word received since both resets
  assign compare = load && !bus_first && !word_first;

  // Acknowledge and flag count changes
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
      drop_change_event <= 1'b0;
      tap_error_change_event <= 1'b0;
    end else begin
      drop_change_event <= compare && (word_drops != status_drops);
      tap_error_change_event <= compare && (word_tap_errors != status_tap_errors);
      if (load) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Receive the status word
  // Open the gate in reset too. A reset held low from power-up has no falling edge, so in
  // simulation the registers take their reset values only on a clock edge.
  fde_clock_gate u_status_gate (
    .clock      (hclk),
    .enable     (load || !hresetn),
    .test_enable(scan_mode),
    .gated_clock(status_clk)
  );

  always_ff @(posedge status_clk or negedge hresetn) begin
    if (!hresetn) begin
      bus_first <= 1'b1;
      status_valid <= 6'd0;
      status_drops <= 16'd0;
      status_tap_errors <= 16'd0;
      status_blocks <= 16'd0;
    end else if (load) begin
      bus_first <= 1'b0;
      status_valid <= word_valid;
      status_drops <= word_drops;
      status_tap_errors <= word_tap_errors;
      status_blocks <= word_blocks;
    end
  end

endmodule
