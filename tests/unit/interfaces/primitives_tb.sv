// Wrapper and synchronizer testbench

`timescale 1ns/1ps

module primitives_tb;

  logic        clk;
  logic        rst_n_raw;
  logic        scan_mode;
  logic        reset_n;
  logic        sync_in;
  logic        sync_out;
  logic        gate_enable;
  logic        test_enable;
  logic        gated_clock;

  logic        enable_a;
  logic        write_a;
  logic [7:0]  address_a;
  logic [31:0] write_data_a;
  logic [31:0] read_data_a;

  logic        enable_w;
  logic        write_w;
  logic [8:0]  address_w;
  logic [63:0] write_data_w;
  logic [63:0] bit_mask_w;
  logic [63:0] read_data_w;

  logic        write_enable_2p;
  logic [7:0]  write_address_2p;
  logic [31:0] write_data_2p;
  logic        read_enable_2p;
  logic [7:0]  read_address_2p;
  logic [31:0] read_data_2p;

  integer errors;
  integer gated_edges;

  initial begin
    clk = 1'b0;
    forever #4.34 clk = !clk;
  end

  fde_reset_sync u_reset (
    .clk        (clk),
    .reset_n_in (rst_n_raw),
    .scan_mode  (scan_mode),
    .reset_n_out(reset_n)
  );

  fde_sync_bit u_sync (
    .clk     (clk),
    .rst_n   (reset_n),
    .data_in (sync_in),
    .data_out(sync_out)
  );

  fde_clock_gate u_gate (
    .clock      (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  fde_sram_1p_256x32 u_single (
    .clk       (clk),
    .enable    (enable_a),
    .write     (write_a),
    .address   (address_a),
    .write_data(write_data_a),
    .read_data (read_data_a)
  );

  fde_sram_1p_512x64 u_wide (
    .clk       (clk),
    .enable    (enable_w),
    .write     (write_w),
    .address   (address_w),
    .write_data(write_data_w),
    .bit_mask  (bit_mask_w),
    .read_data (read_data_w)
  );

  fde_sram_2p_256x32 u_dual (
    .clk          (clk),
    .write_enable (write_enable_2p),
    .write_address(write_address_2p),
    .write_data   (write_data_2p),
    .read_enable  (read_enable_2p),
    .read_address (read_address_2p),
    .read_data    (read_data_2p)
  );

  always @(posedge gated_clock) gated_edges = gated_edges + 1;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors = errors + 1;
      $display("primitives: ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    errors = 0;
    gated_edges = 0;
    scan_mode = 1'b0;
    rst_n_raw = 1'b0;
    sync_in = 1'b0;
    gate_enable = 1'b0;
    test_enable = 1'b0;
    enable_a = 1'b0;
    write_a = 1'b0;
    address_a = 8'd0;
    write_data_a = 32'd0;
    enable_w = 1'b0;
    write_w = 1'b0;
    address_w = 9'd0;
    write_data_w = 64'd0;
    bit_mask_w = 64'd0;
    write_enable_2p = 1'b0;
    write_address_2p = 8'd0;
    write_data_2p = 32'd0;
    read_enable_2p = 1'b0;
    read_address_2p = 8'd0;

    $display("primitives: reset synchronizer");
    repeat (3) cycle();
    check(reset_n === 1'b0, "reset not asserted");
    #2 rst_n_raw = 1'b1;
    cycle();
    check(reset_n === 1'b0, "reset released after one edge");
    cycle();
    check(reset_n === 1'b1, "reset not released after two edges");
    #2 rst_n_raw = 1'b0;
    #0.1;
    check(reset_n === 1'b0, "reset not asserted asynchronously");
    scan_mode = 1'b1;
    #0.1 rst_n_raw = 1'b1;
    #0.1;
    check(reset_n === 1'b1, "scan mode does not bypass the synchronizer");
    scan_mode = 1'b0;
    #0.1;
    check(reset_n === 1'b0, "synchronizer output during scan bypass");
    repeat (2) cycle();

    $display("primitives: bit synchronizer");
    sync_in = 1'b1;
    cycle();
    check(sync_out === 1'b0, "synchronizer passed a level after one edge");
    cycle();
    check(sync_out === 1'b1, "synchronizer did not pass a level after two edges");

    $display("primitives: clock gate");
    gated_edges = 0;
    repeat (4) cycle();
    check(gated_edges == 0, "gated clock runs with enable low");
    gate_enable = 1'b1;
    repeat (4) cycle();
    check(gated_edges == 4, $sformatf("%0d gated edges in 4 enabled cycles", gated_edges));
    gate_enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (3) cycle();
    check(gated_edges == 3, "test enable does not open the gate");
    test_enable = 1'b0;

    $display("primitives: single-port 256x32");
    for (int k = 0; k < 4; k++) begin
      enable_a = 1'b1;
      write_a = 1'b1;
      address_a = 8'(k * 85);
      write_data_a = 32'hC0DE_0000 + 32'(k);
      cycle();
    end
    enable_a = 1'b1;
    write_a = 1'b0;
    address_a = 8'd85;
    cycle();
    enable_a = 1'b0;
    check(read_data_a === 32'hC0DE_0001, "read one cycle after the request");
    enable_a = 1'b1;
    write_a = 1'b1;
    address_a = 8'd0;
    write_data_a = 32'h1111_1111;
    cycle();
    enable_a = 1'b0;
    cycle();
    check(read_data_a === 32'hC0DE_0001, "read data not held over a write and an idle cycle");

    $display("primitives: single-port 512x64 with bit mask");
    enable_w = 1'b1;
    write_w = 1'b1;
    address_w = 9'd300;
    write_data_w = 64'h1111_2222_3333_4444;
    bit_mask_w = {64{1'b1}};
    cycle();
    write_data_w = 64'hAAAA_BBBB_CCCC_DDDD;
    bit_mask_w = 64'h0000_0000_FFFF_FFFF;
    cycle();
    write_w = 1'b0;
    cycle();
    enable_w = 1'b0;
    check(read_data_w === 64'h1111_2222_CCCC_DDDD, $sformatf("masked write gave 0x%016h", read_data_w));

    $display("primitives: two-port 256x32");
    write_enable_2p = 1'b1;
    write_address_2p = 8'd10;
    write_data_2p = 32'h0A0A_0A0A;
    cycle();
    write_address_2p = 8'd11;
    write_data_2p = 32'h0B0B_0B0B;
    read_enable_2p = 1'b1;
    read_address_2p = 8'd10;
    cycle();
    write_enable_2p = 1'b0;
    read_address_2p = 8'd11;
    check(read_data_2p === 32'h0A0A_0A0A, "read while writing another address");
    cycle();
    read_enable_2p = 1'b0;
    check(read_data_2p === 32'h0B0B_0B0B, "read of the word written a cycle before");
    cycle();
    check(read_data_2p === 32'h0B0B_0B0B, "two-port read data not held");

    if (errors == 0) begin
      $display("primitives: PASS");
    end else begin
      $display("primitives: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
