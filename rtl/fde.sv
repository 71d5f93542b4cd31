// Frequency-domain chip equalizer

module fde
  import fde_job_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ant_valid,
  input  logic [11:0] ant0_i,
  input  logic [11:0] ant0_q,
  input  logic [11:0] ant1_i,
  input  logic [11:0] ant1_q,

  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [2:0]  tap_user,
  input  logic        tap_last,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [2:0]  out_user,
  output logic        out_last,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic        core_rst_n;
  logic        bus_rst_n;

  // Configuration and status
  logic [5:0]  reg_enable;
  logic [31:0] reg_noise;
  logic [6:0]  reg_align;
  logic        config_busy;
  logic [5:0]  cfg_enable;
  logic [31:0] cfg_noise;
  logic [6:0]  cfg_align;
  logic        cfg_load;
  logic [5:0]  status_valid;
  logic [15:0] status_drops;
  logic [15:0] status_tap_errors;
  logic [15:0] status_blocks;
  logic        drop_change_event;
  logic        tap_error_change_event;
  logic [5:0]  valid;
  logic        drop_event;
  logic        tap_error_event;
  logic        block_event;

  // Block and tap set control
  logic        block_pending;
  logic        block_half;
  logic        block_restart;
  logic        block_start;
  logic        block_end;
  logic        set_pending;
  logic [2:0]  set_user;
  logic [2:0]  set_slot;
  logic        set_take;
  logic        slot_free;
  logic [2:0]  slot_free_index;

  // Job pipeline
  logic        issue_advance;
  logic        advance;
  logic        issue_valid;
  logic [6:0]  issue_position;
  job_t        issue_job;
  logic        job_push;
  job_t        job_push_descriptor;

  // Memory ports of the feed
  logic [1:0]  feed_chip_read;
  logic [7:0]  feed_chip_address;
  logic [31:0] chip_read_data0;
  logic [31:0] chip_read_data1;
  logic        feed_tails_read;
  logic [7:0]  feed_tails_address;
  logic [31:0] tails_read_data;
  logic        feed_tap_read;
  logic [7:0]  feed_tap_address;
  logic [31:0] tap_read_data;
  logic        tail_tap_read;
  logic [7:0]  tail_tap_address;
  logic        tail_tap_grant;
  logic        spectrum_read;
  logic [7:0]  spectrum_read_address;
  logic [31:0] spectrum_read_data0;
  logic [31:0] spectrum_read_data1;
  logic        comb_read;
  logic        comb_memory;
  logic [8:0]  comb_address;
  logic [63:0] weights_read_data0;
  logic [63:0] weights_read_data1;

  // Transform
  logic        fft_in_valid;
  logic        fft_in_first;
  logic        fft_in_inverse;
  logic [6:0]  fft_in_scale;
  logic [31:0] fft_in_data;
  logic        fft_out_valid;
  logic        fft_out_first;
  logic [6:0]  fft_out_index;
  logic [31:0] fft_out_data;

  // Write-back targets
  logic [1:0]  spectrum_write;
  logic [7:0]  spectrum_write_address;
  logic [31:0] spectrum_write_data;
  logic        t_write;
  logic        t_memory;
  logic [8:0]  t_address;
  logic [31:0] t_data;
  logic        t_upper;
  logic        weight_start;
  logic [2:0]  weight_start_slot;
  logic        weight_busy;
  logic        weight_done;
  logic        capture_valid;
  logic [6:0]  capture_index;
  logic [31:0] capture_data;
  logic        capture_prev;
  logic [2:0]  capture_user;
  logic [2:0]  capture_tap_slot;
  logic        capture_prev_ok;
  logic [5:0]  c_ready;
  logic        tail_busy;
  logic        chip_push;
  logic [2:0]  chip_user;
  logic        chip_last;
  logic [31:0] chip_data;

  // Spectrum bins written per half, for the read-after-write check
  logic [7:0]  bins_written [2][2];

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Synchronize resets
  fde_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_rst_n)
  );

  fde_reset_sync u_bus_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_mode  (scan_mode),
    .reset_n_out(bus_rst_n)
  );

  // Register file and crossings
  fde_regfile u_regfile (
    .hclk                  (hclk),
    .hresetn               (bus_rst_n),
    .scan_mode             (scan_mode),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .irq                   (irq),
    .reg_enable            (reg_enable),
    .reg_noise             (reg_noise),
    .reg_align             (reg_align),
    .config_busy           (config_busy),
    .status_valid          (status_valid),
    .status_drops          (status_drops),
    .status_tap_errors     (status_tap_errors),
    .status_blocks         (status_blocks),
    .drop_change_event     (drop_change_event),
    .tap_error_change_event(tap_error_change_event)
  );

  fde_config_sync u_config_sync (
    .hclk       (hclk),
    .hresetn    (bus_rst_n),
    .scan_mode  (scan_mode),
    .reg_enable (reg_enable),
    .reg_noise  (reg_noise),
    .reg_align  (reg_align),
    .config_busy(config_busy),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_enable (cfg_enable),
    .cfg_noise  (cfg_noise),
    .cfg_align  (cfg_align),
    .cfg_load   (cfg_load)
  );

  fde_status_sync u_status_sync (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_mode             (scan_mode),
    .valid                 (valid),
    .drop_event            (drop_event),
    .tap_error_event       (tap_error_event),
    .block_event           (block_event),
    .hclk                  (hclk),
    .hresetn               (bus_rst_n),
    .status_valid          (status_valid),
    .status_drops          (status_drops),
    .status_tap_errors     (status_tap_errors),
    .status_blocks         (status_blocks),
    .drop_change_event     (drop_change_event),
    .tap_error_change_event(tap_error_change_event)
  );

  // Antenna and tap inputs
  fde_input u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .ant_valid        (ant_valid),
    .ant0_i           (ant0_i),
    .ant0_q           (ant0_q),
    .ant1_i           (ant1_i),
    .ant1_q           (ant1_q),
    .cfg_align        (cfg_align),
    .cfg_load         (cfg_load),
    .feed_chip_read   (feed_chip_read),
    .feed_chip_address(feed_chip_address),
    .chip_read_data0  (chip_read_data0),
    .chip_read_data1  (chip_read_data1),
    .block_pending    (block_pending),
    .block_half       (block_half),
    .block_restart    (block_restart),
    .block_start      (block_start),
    .block_end        (block_end),
    .drop_event       (drop_event)
  );

  fde_tap_input u_tap_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .tap_user        (tap_user),
    .tap_last        (tap_last),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .feed_tap_read   (feed_tap_read),
    .feed_tap_address(feed_tap_address),
    .tap_read_data   (tap_read_data),
    .tail_tap_read   (tail_tap_read),
    .tail_tap_address(tail_tap_address),
    .tail_tap_grant  (tail_tap_grant),
    .set_pending     (set_pending),
    .set_user        (set_user),
    .set_slot        (set_slot),
    .set_take        (set_take),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .tap_error_event (tap_error_event)
  );

  // Job sequencer
  fde_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .advance        (issue_advance),
    .cfg_enable     (cfg_enable),
    .block_pending  (block_pending),
    .block_half     (block_half),
    .block_restart  (block_restart),
    .block_start    (block_start),
    .block_end      (block_end),
    .set_pending    (set_pending),
    .set_user       (set_user),
    .set_slot       (set_slot),
    .set_take       (set_take),
    .slot_free      (slot_free),
    .slot_free_index(slot_free_index),
    .weight_done    (weight_done),
    .block_event    (block_event),
    .valid          (valid),
    .issue_valid    (issue_valid),
    .issue_position (issue_position),
    .issue_job      (issue_job)
  );

  // Transform feed and combiner
  fde_feed u_feed (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .issue_advance        (issue_advance),
    .advance              (advance),
    .issue_valid          (issue_valid),
    .issue_position       (issue_position),
    .issue_job            (issue_job),
    .feed_chip_read       (feed_chip_read),
    .feed_chip_address    (feed_chip_address),
    .chip_read_data0      (chip_read_data0),
    .chip_read_data1      (chip_read_data1),
    .feed_tails_read      (feed_tails_read),
    .feed_tails_address   (feed_tails_address),
    .tails_read_data      (tails_read_data),
    .feed_tap_read        (feed_tap_read),
    .feed_tap_address     (feed_tap_address),
    .tap_read_data        (tap_read_data),
    .spectrum_read        (spectrum_read),
    .spectrum_read_address(spectrum_read_address),
    .spectrum_read_data0  (spectrum_read_data0),
    .spectrum_read_data1  (spectrum_read_data1),
    .comb_read            (comb_read),
    .comb_memory          (comb_memory),
    .comb_address         (comb_address),
    .weights_read_data0   (weights_read_data0),
    .weights_read_data1   (weights_read_data1),
    .fft_in_valid         (fft_in_valid),
    .fft_in_first         (fft_in_first),
    .fft_in_inverse       (fft_in_inverse),
    .fft_in_scale         (fft_in_scale),
    .fft_in_data          (fft_in_data),
    .job_push             (job_push),
    .job_push_descriptor  (job_push_descriptor)
  );

  // Transform pipeline
  fde_fft u_fft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .scan_mode (scan_mode),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_inverse(fft_in_inverse),
    .in_scale  (fft_in_scale),
    .in_data   (fft_in_data),
    .out_valid (fft_out_valid),
    .out_first (fft_out_first),
    .out_index (fft_out_index),
    .out_data  (fft_out_data)
  );

  // Transform output routing
  fde_writeback u_writeback (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_mode             (scan_mode),
    .advance               (advance),
    .job_push              (job_push),
    .job_push_descriptor   (job_push_descriptor),
    .fft_out_valid         (fft_out_valid),
    .fft_out_first         (fft_out_first),
    .fft_out_index         (fft_out_index),
    .fft_out_data          (fft_out_data),
    .spectrum_write        (spectrum_write),
    .spectrum_write_address(spectrum_write_address),
    .spectrum_write_data   (spectrum_write_data),
    .t_write               (t_write),
    .t_memory              (t_memory),
    .t_address             (t_address),
    .t_data                (t_data),
    .t_upper               (t_upper),
    .weight_start          (weight_start),
    .weight_start_slot     (weight_start_slot),
    .capture_valid         (capture_valid),
    .capture_index         (capture_index),
    .capture_data          (capture_data),
    .capture_prev          (capture_prev),
    .capture_user          (capture_user),
    .capture_tap_slot      (capture_tap_slot),
    .capture_prev_ok       (capture_prev_ok),
    .chip_push             (chip_push),
    .chip_user             (chip_user),
    .chip_last             (chip_last),
    .chip_data             (chip_data)
  );

  // Antenna spectra
  fde_sram_2p_256x32 u_spectrum0 (
    .clk          (clk),
    .write_enable (spectrum_write[0]),
    .write_address(spectrum_write_address),
    .write_data   (spectrum_write_data),
    .read_enable  (spectrum_read),
    .read_address (spectrum_read_address),
    .read_data    (spectrum_read_data0)
  );

  fde_sram_2p_256x32 u_spectrum1 (
    .clk          (clk),
    .write_enable (spectrum_write[1]),
    .write_address(spectrum_write_address),
    .write_data   (spectrum_write_data),
    .read_enable  (spectrum_read),
    .read_address (spectrum_read_address),
    .read_data    (spectrum_read_data1)
  );

  // Tail regenerator
  fde_tail #(
    .LANES(LANES)
  ) u_tail (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .capture_valid     (capture_valid),
    .capture_index     (capture_index),
    .capture_data      (capture_data),
    .capture_prev      (capture_prev),
    .capture_user      (capture_user),
    .capture_tap_slot  (capture_tap_slot),
    .capture_prev_ok   (capture_prev_ok),
    .tail_tap_read     (tail_tap_read),
    .tail_tap_address  (tail_tap_address),
    .tail_tap_grant    (tail_tap_grant),
    .tap_read_data     (tap_read_data),
    .feed_tails_read   (feed_tails_read),
    .feed_tails_address(feed_tails_address),
    .tails_read_data   (tails_read_data),
    .c_ready           (c_ready),
    .busy              (tail_busy)
  );

  // Weight unit
  fde_weight u_weight (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .cfg_noise         (cfg_noise),
    .comb_read         (comb_read),
    .comb_memory       (comb_memory),
    .comb_address      (comb_address),
    .weights_read_data0(weights_read_data0),
    .weights_read_data1(weights_read_data1),
    .t_write           (t_write),
    .t_memory          (t_memory),
    .t_address         (t_address),
    .t_data            (t_data),
    .t_upper           (t_upper),
    .start             (weight_start),
    .start_slot        (weight_start_slot),
    .busy              (weight_busy),
    .done              (weight_done)
  );

  // Output FIFO and advance
  fde_output u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .chip_push    (chip_push),
    .chip_user    (chip_user),
    .chip_last    (chip_last),
    .chip_data    (chip_data),
    .issue_advance(issue_advance),
    .advance      (advance),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_user     (out_user),
    .out_last     (out_last),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  // Track spectrum bins written in order
  // Every writer fills a half from bin 0 upwards, so one count per half tells which bins the
  // current writer has written in earlier cycles.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int a = 0; a < 2; a++) begin
        bins_written[a][0] <= 8'd0;
        bins_written[a][1] <= 8'd0;
      end
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (spectrum_write[a]) begin
          bins_written[a][spectrum_write_address[7]] <= {1'b0, spectrum_write_address[6:0]} + 8'd1;
        end
      end
    end
  end

  // Check job pipeline memory ports
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      for (int a = 0; a < 2; a++) begin
        assert (!spectrum_write[a]
                || spectrum_write_address[6:0] == 7'd0
                || {1'b0, spectrum_write_address[6:0]} == bins_written[a][spectrum_write_address[7]])
          else $error("spectrum %0d written out of bin order", a);
        assert (!(spectrum_write[a] && spectrum_read && spectrum_write_address == spectrum_read_address))
          else $error("spectrum %0d address read and written in one cycle", a);
        assert (!spectrum_read
                || {1'b0, spectrum_read_address[6:0]} < bins_written[a][spectrum_read_address[7]])
          else $error("spectrum %0d half %0d bin %0d read before it was written", a,
                      spectrum_read_address[7], spectrum_read_address[6:0]);
      end
      weights_port_check: assert (!(comb_read && t_write && comb_memory == t_memory))
        else $error("weights memory read and written by the job pipeline in one cycle");
    end
  end

endmodule
