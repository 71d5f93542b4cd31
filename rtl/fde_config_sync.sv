// Configuration crossing to the core clock

module fde_config_sync (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic [5:0]  reg_enable,
  input  logic [31:0] reg_noise,
  input  logic [6:0]  reg_align,
  output logic        config_busy,

  input  logic        clk,
  input  logic        rst_n,
  output logic [5:0]  cfg_enable,
  output logic [31:0] cfg_noise,
  output logic [6:0]  cfg_align,
  output logic        cfg_load
);

  localparam int WIDTH = 45;
  localparam logic [31:0] NOISE_RESET = 32'h0002_8F5C;

  logic [WIDTH-1:0] register_word;
  logic [WIDTH-1:0] holding;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             need_config;
  logic             need_config_synced;
  logic             resend;
  logic             bus_running;
  logic             idle;
  logic             wanted;
  logic             start;
  logic             load;
  logic             holding_clk;
  logic             config_clk;

  assign register_word = {reg_enable, reg_noise, reg_align};

  // Decide when to send
  assign idle = !request && !acknowledge_synced;
  assign wanted = resend || need_config_synced || (register_word != holding);
  assign start = bus_running && idle && wanted;
  assign config_busy = !idle || wanted;

  // Load holding register
  // Keep the holding register without reset and frozen during hresetn. The core side may still
  // be loading it from a request that was in flight when the bus reset hit.
  fde_clock_gate u_holding_gate (
    .clock      (hclk),
    .enable     (start),
    .test_enable(scan_mode),
    .gated_clock(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (start) begin
      holding <= register_word;
    end
  end

  // Drive request and resend
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
      resend <= 1'b1;
      bus_running <= 1'b0;
    end else begin
      bus_running <= 1'b1;
      if (start) begin
        request <= 1'b1;
        resend <= 1'b0;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // Synchronize handshake levels
  // Leave these synchronizers without reset. Right after either reset they must show the live
  // level of the other side, because a stale zero would look like an idle handshake.
  fde_sync_bit u_request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (request),
    .data_out(request_synced)
  );

  fde_sync_bit u_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  fde_sync_bit u_need_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (need_config),
    .data_out(need_config_synced)
  );

  assign load = request_synced && !acknowledge;

  // Acknowledge and flag missing configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      need_config <= 1'b1;
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load;
      if (load) begin
        acknowledge <= 1'b1;
        need_config <= 1'b0;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Load core configuration
  // Open the gate in reset too. A reset held low from power-up has no falling edge, so in
  // simulation the registers take their reset values only on a clock edge.
  fde_clock_gate u_config_gate (
    .clock      (clk),
    .enable     (load || !rst_n),
    .test_enable(scan_mode),
    .gated_clock(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 6'd0;
      cfg_noise <= NOISE_RESET;
      cfg_align <= 7'd0;
    end else if (load) begin
      cfg_enable <= holding[44:39];
      cfg_noise <= holding[38:7];
      cfg_align <= holding[6:0];
    end
  end

endmodule
