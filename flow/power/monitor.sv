// Output block monitor for the power window

module power_monitor (
  input wire clk,
  input wire ant_valid,
  input wire out_valid,
  input wire out_ready,
  input wire out_last,
  input wire [2:0] out_user
);

  int block = 0;
  int chips = 0;
  int users = 0;
  int beats = 0;
  realtime block_start = 0;
  logic [2:0] last_user = 3'd7;
  logic user_ended = 1'b0;

  // Report each output block with its users
  // A block ends when the next chip belongs to a user at or below the one whose last chip has just
  // left, since the users of one block leave in increasing order.
  always @(posedge clk) begin
    if (ant_valid)
      beats++;
    if (out_valid && out_ready) begin
      if (chips == 0 || out_user < last_user || (out_user == last_user && user_ended)) begin
        if (chips > 0)
          $display("POWER block %0d users %0d from %.3f ns", block, users, block_start);
        block++;
        users = 0;
        block_start = $realtime;
      end
      if (out_user != last_user || user_ended || chips == 0)
        users++;
      last_user = out_user;
      user_ended = out_last;
      chips++;
      if (out_last && out_user == 3'd5)
        $display("POWER block %0d last chip of user 5 at %.3f ns", block, $realtime);
    end
  end

  final begin
    if (chips > 0)
      $display("POWER block %0d users %0d from %.3f ns", block, users, block_start);
    $display("POWER chips %0d input beats %0d end %.3f ns", chips, beats, $realtime);
  end

endmodule

bind fde power_monitor power_monitor (.*);
