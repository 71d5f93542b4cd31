// AHB-Lite register file

module fde_regfile (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic [5:0]  reg_enable,
  output logic [31:0] reg_noise,
  output logic [6:0]  reg_align,
  input  logic        config_busy,

  input  logic [5:0]  status_valid,
  input  logic [15:0] status_drops,
  input  logic [15:0] status_tap_errors,
  input  logic [15:0] status_blocks,
  input  logic        drop_change_event,
  input  logic        tap_error_change_event
);

  localparam logic [31:0] ID_VALUE = 32'h4644_4501;
  localparam logic [31:0] NOISE_RESET = 32'h0002_8F5C;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_ENABLE = 4'd1;
  localparam logic [3:0] INDEX_NOISE = 4'd2;
  localparam logic [3:0] INDEX_ALIGN = 4'd3;
  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_DROPS = 4'd5;
  localparam logic [3:0] INDEX_TAP_ERRORS = 4'd6;
  localparam logic [3:0] INDEX_BLOCKS = 4'd7;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd8;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd9;

  logic       data_valid;
  logic       data_write;
  logic       data_legal;
  logic [3:0] data_index;
  logic       error_second;
  logic       address_legal;
  logic       in_reset;
  logic       write_strobe;
  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic [1:0] irq_event;
  logic [1:0] irq_clear;
  logic       register_clk;

  // Decode address phase
  assign address_legal = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && (haddr[11:6] == 6'd0) && (haddr[5:2] <= INDEX_IRQ_STATUS);

  // Record address phase
  // Leave these flops without reset. An address phase in the first cycle after hresetn rises
  // must be kept while the synchronized reset is still asserted.
  always_ff @(posedge hclk) begin
    if (hready) begin
      data_valid <= hsel && htrans[1];
      data_write <= hwrite;
      data_legal <= address_legal;
      data_index <= haddr[5:2];
    end
  end

  assign in_reset = !hresetn;

  // Sequence the error response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= data_valid && !data_legal && !error_second;
    end
  end

  // Drive the data phase response
  assign hreadyout = !(data_valid && (in_reset || (!data_legal && !error_second)));
  assign hresp = data_valid && !data_legal && !in_reset;

  assign write_strobe = data_valid && data_write && data_legal && !in_reset;

  // Write control registers
  // Open the gate in reset too. A reset held low from power-up has no falling edge, so in
  // simulation the registers take their reset values only on a clock edge.
  fde_clock_gate u_register_gate (
    .clock      (hclk),
    .enable     (write_strobe || in_reset),
    .test_enable(scan_mode),
    .gated_clock(register_clk)
  );

  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      reg_enable <= 6'd0;
      reg_noise <= NOISE_RESET;
      reg_align <= 7'd0;
      irq_enable <= 2'b00;
    end else if (write_strobe) begin
      if (data_index == INDEX_ENABLE) begin
        reg_enable <= hwdata[5:0];
      end
      if (data_index == INDEX_NOISE) begin
        reg_noise <= hwdata;
      end
      if (data_index == INDEX_ALIGN) begin
        reg_align <= hwdata[6:0];
      end
      if (data_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= hwdata[1:0];
      end
    end
  end

  // Update interrupt status
  // A count change in the same cycle as a write-1-to-clear keeps its bit set.
  assign irq_event = {tap_error_change_event, drop_change_event};
  assign irq_clear = (write_strobe && (data_index == INDEX_IRQ_STATUS)) ? hwdata[1:0] : 2'b00;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 2'b00;
    end else begin
      irq_status <= irq_event | (irq_status & ~irq_clear);
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Select read data
  always_comb begin
    case (data_index)
      INDEX_ID:         hrdata = ID_VALUE;
      INDEX_ENABLE:     hrdata = {26'd0, reg_enable};
      INDEX_NOISE:      hrdata = reg_noise;
      INDEX_ALIGN:      hrdata = {25'd0, reg_align};
      INDEX_STATUS:     hrdata = {15'd0, config_busy, 10'd0, status_valid};
      INDEX_DROPS:      hrdata = {16'd0, status_drops};
      INDEX_TAP_ERRORS: hrdata = {16'd0, status_tap_errors};
      INDEX_BLOCKS:     hrdata = {16'd0, status_blocks};
      INDEX_IRQ_ENABLE: hrdata = {30'd0, irq_enable};
      INDEX_IRQ_STATUS: hrdata = {30'd0, irq_status};
      default:          hrdata = 32'd0;
    endcase
  end

endmodule
