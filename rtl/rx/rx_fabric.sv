module rx_fabric
  import splitter_pkg::*;
(
  input  logic        rx_sclk,
  input  logic [15:0] capture,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        link_enable,
  input  logic [7:0]  crc_error_limit,

  output logic        out_valid,
  input  logic        out_ready,
  output rx_entry_t   out_entry,
  input  logic        flush_done,

  output logic        link_up,
  output logic        aligned,
  output logic        clock_present,
  output logic        event_header_error,
  output logic        event_payload_error,
  output logic        event_cut,
  output logic [15:0] sync_error_count,
  output logic [15:0] fifo_drop_count,
  output logic [9:0]  discard_count,
  output logic        event_discard,

  output logic        edge_stop,
  output logic        edge_reset
);

  // link reset, both fifo sides together
  logic link_reset_request;
  logic rx_reset;
  logic fifo_read_reset;

  cross_reset link_reset (
    .write_clk     (rx_sclk),
    .read_clk      (core_clk),
    .write_request (1'b0),
    .read_request  (core_reset | link_reset_request),
    .write_reset   (rx_reset),
    .read_reset    (fifo_read_reset)
  );

  // clock activity, kept running while the link is held in reset
  logic       activity_reset;
  logic [1:0] activity_count;
  logic       activity_sync;

  reset_sync activity_release (
    .clk(rx_sclk), .async_reset(core_reset), .reset(activity_reset)
  );

  always_ff @(posedge rx_sclk or posedge activity_reset) begin
    if (activity_reset) activity_count <= '0;
    else                activity_count <= activity_count + 1'b1;
  end

  // the toggle changes every four rx_sclk cycles, slower than core_clk
  sync_bit activity_crossing (
    .clk(core_clk), .reset(core_reset), .async_in(activity_count[1]), .sync_out(activity_sync)
  );

  // receive domain
  logic [15:0] word;
  logic        trained;
  logic        lost;
  logic        stopped;
  logic        rx_aligned;
  logic        fifo_write;
  logic [70:0] fifo_write_data;
  logic [9:0]  fifo_write_level;
  logic [2:0]  sync_error_gray;
  logic [1:0]  header_error_gray, payload_error_gray, fifo_drop_gray;

  // the aligner sits at the pins, away from the deframer and the fifo, so it
  // takes a copy of the reset that can be placed between them
  logic align_reset;

  reset_copy align_copy (
    .clk(rx_sclk), .async_reset(rx_reset), .reset_in(rx_reset), .reset(align_reset)
  );

  rx_align align (
    .clk     (rx_sclk),
    .reset   (align_reset),
    .capture (capture),
    .word    (word),
    .trained (trained)
  );

  // the deframer takes a copy of its own for the same reason
  logic deframer_reset;

  reset_copy deframer_copy (
    .clk(rx_sclk), .async_reset(rx_reset), .reset_in(rx_reset), .reset(deframer_reset)
  );

  // The word crosses from the pins to the deframer in a register stage of
  // its own. Inside the whole design the aligner's word register drove the
  // deframer's first logic across 10 to 17 columns and missed 150 MHz, so
  // this copy is free to be placed at the deframer.
  logic [15:0] deframer_word;
  logic        deframer_trained;

  always_ff @(posedge rx_sclk) begin
    deframer_word <= word;
  end

  always_ff @(posedge rx_sclk or posedge deframer_reset) begin
    if (deframer_reset) deframer_trained <= 1'b0;
    else                deframer_trained <= trained;
  end

  // the limit leaves the core from a register beside the link, so its
  // crossing into the deframer stays short
  logic [7:0] crc_limit_held;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) crc_limit_held <= '0;
    else            crc_limit_held <= crc_error_limit;
  end

  rx_deframer deframer (
    .clk                (rx_sclk),
    .reset              (deframer_reset),
    .trained            (deframer_trained),
    .word               (deframer_word),
    .crc_error_limit    (crc_limit_held),
    .lost               (lost),
    .stopped            (stopped),
    .write_en           (fifo_write),
    .write_data         (fifo_write_data),
    .write_level        (fifo_write_level),
    .sync_error_gray    (sync_error_gray),
    .header_error_gray  (header_error_gray),
    .payload_error_gray (payload_error_gray),
    .fifo_drop_gray     (fifo_drop_gray)
  );

  always_ff @(posedge rx_sclk or posedge rx_reset) begin
    if (rx_reset) rx_aligned <= 1'b0;
    else          rx_aligned <= deframer_trained && !lost;
  end

  // segment fifo
  logic        fifo_read;
  logic [70:0] fifo_read_data;
  logic        fifo_empty;
  logic [9:0]  fifo_read_level;
  // the deframer keeps room from write_level, so the full flag is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(71), .DEPTH_LOG2(9)) segment_fifo (
    .write_clk   (rx_sclk),
    .write_reset (rx_reset),
    .write_en    (fifo_write),
    .write_data  (fifo_write_data),
    .write_full  (fifo_full),
    .write_level (fifo_write_level),
    .read_clk    (core_clk),
    .read_reset  (fifo_read_reset),
    .read_en     (fifo_read),
    .read_data   (fifo_read_data),
    .read_empty  (fifo_empty),
    .read_level  (fifo_read_level)
  );

  // core side
  logic aligned_sync;
  logic stopped_sync;

  // a stop at alignment loss or at the error limit is counted as a cut when
  // it is decided, while the cut itself waits in order behind the segments
  sync_bit stopped_crossing (
    .clk(core_clk), .reset(core_reset), .async_in(stopped), .sync_out(stopped_sync)
  );


  sync_bit aligned_crossing (
    .clk(core_clk), .reset(core_reset), .async_in(rx_aligned), .sync_out(aligned_sync)
  );

  // link counts, gray codes that step once at a time
  logic [2:0] sync_error_core;
  logic [1:0] header_error_core, payload_error_core, fifo_drop_core;

  sync_bit #(.WIDTH(9)) count_crossing (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in ({fifo_drop_gray, payload_error_gray, header_error_gray, sync_error_gray}),
    .sync_out ({fifo_drop_core, payload_error_core, header_error_core, sync_error_core})
  );

  rx_link_manager manager (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .link_enable         (link_enable),
    .flush_done          (flush_done),
    .fifo_reset          (fifo_read_reset),
    .fifo_data           (fifo_read_data),
    .fifo_empty          (fifo_empty),
    .fifo_level          (fifo_read_level),
    .fifo_read           (fifo_read),
    .aligned_sync        (aligned_sync),
    .stopped_sync        (stopped_sync),
    .activity_sync       (activity_sync),
    .sync_error_gray     (sync_error_core),
    .header_error_gray   (header_error_core),
    .payload_error_gray  (payload_error_core),
    .fifo_drop_gray      (fifo_drop_core),
    .link_reset_request  (link_reset_request),
    .edge_stop           (edge_stop),
    .edge_reset          (edge_reset),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_entry           (out_entry),
    .link_up             (link_up),
    .aligned             (aligned),
    .clock_present       (clock_present),
    .event_header_error  (event_header_error),
    .event_payload_error (event_payload_error),
    .event_cut           (event_cut),
    .sync_error_count    (sync_error_count),
    .fifo_drop_count     (fifo_drop_count),
    .discard_count       (discard_count),
    .event_discard       (event_discard)
  );

endmodule
