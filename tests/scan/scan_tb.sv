// Scan shift test of every chain

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 50.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MARKER_ZEROS = 7;
  localparam int CHECKED_BITS = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic tap_ready;
  logic out_valid;
  logic [2:0] out_user;
  logic out_last;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  // Hold the functional inputs and both resets inactive
  fde dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .ant_valid(1'b0),
    .ant0_i(12'd0),
    .ant0_q(12'd0),
    .ant1_i(12'd0),
    .ant1_q(12'd0),
    .tap_valid(1'b0),
    .tap_ready(tap_ready),
    .tap_user(3'd0),
    .tap_last(1'b0),
    .tap_i(16'd0),
    .tap_q(16'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_user(out_user),
    .out_last(out_last),
    .out_i(out_i),
    .out_q(out_q),
    .hsel(1'b0),
    .hwrite(1'b0),
    .hready(1'b1),
    .haddr(12'd0),
    .htrans(2'b00),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Map the traced chains
  wire [MAX_LENGTH-1:0] state_0, state_1, state_2, state_3, state_4, state_5, state_6, state_7;
  wire [MAX_LENGTH-1:0] inverted_0, inverted_1, inverted_2, inverted_3, inverted_4, inverted_5, inverted_6, inverted_7;

`include "chains.svh"

  int length [CHAINS];
  bit port_inverted [CHAINS];

  initial begin
    length = '{CHAIN_LENGTH_0, CHAIN_LENGTH_1, CHAIN_LENGTH_2, CHAIN_LENGTH_3, CHAIN_LENGTH_4, CHAIN_LENGTH_5,
               CHAIN_LENGTH_6, CHAIN_LENGTH_7};
    port_inverted = '{CHAIN_INVERSIONS_0, CHAIN_INVERSIONS_1, CHAIN_INVERSIONS_2, CHAIN_INVERSIONS_3,
                      CHAIN_INVERSIONS_4, CHAIN_INVERSIONS_5, CHAIN_INVERSIONS_6, CHAIN_INVERSIONS_7};
  end

  // Shift both clocks in phase
  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Give each chain its own stream
  // A single one, then 7 + chain zeros, then 0011 repeated. The longer gap tells chains of the same
  // length apart if two are swapped at the ports.
  function automatic logic stream(int chain, int cycle);
    int start;
    start = 1 + MARKER_ZEROS + chain;
    if (cycle < 0)
      return 1'bx;
    if (cycle == 0)
      return 1'b1;
    if (cycle < start)
      return 1'b0;
    return ((cycle - start) >> 1) & 1;
  endfunction

  function automatic logic [MAX_LENGTH-1:0] state_of(int chain);
    case (chain)
      0: return state_0;
      1: return state_1;
      2: return state_2;
      3: return state_3;
      4: return state_4;
      5: return state_5;
      6: return state_6;
      default: return state_7;
    endcase
  endfunction

  function automatic logic [MAX_LENGTH-1:0] inverted_of(int chain);
    case (chain)
      0: return inverted_0;
      1: return inverted_1;
      2: return inverted_2;
      3: return inverted_3;
      4: return inverted_4;
      5: return inverted_5;
      6: return inverted_6;
      default: return inverted_7;
    endcase
  endfunction

  logic observed [CHAINS][0:MAX_LENGTH+CHECKED_BITS+64];
  int failures = 0;

  // Compare every register after each edge
  // A model of each chain is shifted beside it, and only the positions already filled are
  // compared, since the registers power up unknown.
  logic [MAX_LENGTH-1:0] expected [CHAINS];
  logic [MAX_LENGTH-1:0] filled [CHAINS];
  int register_errors [CHAINS];

  task automatic check_registers(int chain, int cycle);
    logic [MAX_LENGTH-1:0] state;
    logic [MAX_LENGTH-1:0] inverted;
    logic [MAX_LENGTH-1:0] difference;
    state = state_of(chain);
    inverted = inverted_of(chain);
    expected[chain] = (expected[chain] << 1) | MAX_LENGTH'(stream(chain, cycle));
    filled[chain] = ((filled[chain] << 1) | MAX_LENGTH'(1)) & ((MAX_LENGTH'(1) << length[chain]) - 1);
    difference = (state ^ inverted ^ expected[chain]) & filled[chain];
    if (difference !== '0) begin
      register_errors[chain]++;
      if (register_errors[chain] <= 2)
        for (int position = 0; position < length[chain]; position++)
          if (difference[position] !== 1'b0) begin
            $display("scan: chain %0d cycle %0d: register %0d holds %b, expected %b", chain, cycle, position,
                     state[position], expected[chain][position] ^ inverted[position]);
            break;
          end
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int errors;
    int measured;
    int matched;
    int gap;

    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      expected[chain] = '0;
      filled[chain] = '0;
      register_errors[chain] = 0;
      $display("scan: chain %0d traced with %0d registers", chain, length[chain]);
    end
    cycles = longest + 1 + MARKER_ZEROS + CHAINS + CHECKED_BITS;
    $display("scan: shifting %0d cycles at %.0f ns", cycles, PERIOD);

    // Drive scan_in, sample scan_out before the edge and the registers after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, cycle);
      #16;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      #26;
      for (int chain = 0; chain < CHAINS; chain++)
        check_registers(chain, cycle);
      #(PERIOD - 45);
      if ((cycle + 1) % 200 == 0)
        $display("scan:   cycle %0d of %0d", cycle + 1, cycles);
    end

    // Check each output at its traced length and find the length it shows
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (stream(chain, cycle - length[chain]) ^ port_inverted[chain])) begin
          errors++;
          if (errors <= 4)
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[chain][cycle],
                     stream(chain, cycle - length[chain]) ^ port_inverted[chain]);
        end
      end
      measured = -1;
      gap = 1 + MARKER_ZEROS + chain + CHECKED_BITS;
      for (int delay = 1; delay + gap <= cycles && measured < 0; delay++) begin
        matched = 1;
        for (int bit_index = 0; bit_index < gap && matched; bit_index++)
          if (observed[chain][delay + bit_index] !== (stream(chain, bit_index) ^ port_inverted[chain]))
            matched = 0;
        if (matched)
          measured = delay;
      end

      if (measured != length[chain] || errors != 0 || register_errors[chain] != 0) begin
        failures++;
        if (measured < 0)
          $display("scan: chain %0d FAIL, %0d registers traced, pattern never seen, %0d output errors, %0d cycles with register errors",
                   chain, length[chain], errors, register_errors[chain]);
        else
          $display("scan: chain %0d FAIL, %0d registers traced, pattern seen after %0d cycles, %0d output errors, %0d cycles with register errors",
                   chain, length[chain], measured, errors, register_errors[chain]);
      end else begin
        $display("scan: chain %0d ok, %0d registers, pattern seen after exactly %0d cycles, %0d output bits compared",
                 chain, length[chain], measured, cycles - length[chain]);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d chains)", failures);
    $finish;
  end

endmodule
