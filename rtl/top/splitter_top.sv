module splitter_top
  import splitter_pkg::*;
(
  input  logic        ref_clk,
  input  logic        rst_n,

  input  logic [3:0]  rx_clk,
  input  logic [15:0] rx_data,

  output logic        tx_clk,
  output logic        tx_strobe,
  output logic [17:0] tx_data,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  output logic [3:0]  status
);

  // core pll: 25 MHz in, VCO 750 MHz, CLKOP divide 8, feedback from CLKOS divide 5
  logic core_clk, core_feedback, core_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(8), .CLKOS_DIV(5),
    .CLKOP_CPHASE(7), .CLKOS_CPHASE(4), .CLKOP_FPHASE(0), .CLKOS_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOS")
  ) core_pll (
    .CLKI(ref_clk), .CLKFB(core_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(core_feedback), .CLKOS2(), .CLKOS3(),
    .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // transmit plls: VCO 600 MHz, CLKOP divide 2 for the edge clock, CLKOS
  // divide 4 for the gearbox slow clock, both at zero phase
  logic tx_fast_clk, tx_sclk, tx_right_locked_raw;
  logic tx_left_fast_clk, tx_left_sclk, tx_left_locked_raw;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_DIV(4),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(3), .CLKOP_FPHASE(0), .CLKOS_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) tx_right_pll (
    .CLKI(ref_clk), .CLKFB(tx_fast_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_fast_clk), .CLKOS(tx_sclk), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_right_locked_raw), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_DIV(4),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(3), .CLKOP_FPHASE(0), .CLKOS_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) tx_left_pll (
    .CLKI(ref_clk), .CLKFB(tx_left_fast_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_left_fast_clk), .CLKOS(tx_left_sclk), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_left_locked_raw), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // resets, asserted at once and released in each domain's own clock
  logic core_reset, tx_reset, tx_left_reset;
  logic transmit_reset_request;

  assign transmit_reset_request = !rst_n || !tx_right_locked_raw || !tx_left_locked_raw;

  logic core_reset_request;

  assign core_reset_request = !rst_n || !core_locked;

  reset_sync core_reset_sync (
    .clk(core_clk), .async_reset(core_reset_request), .reset(core_reset)
  );

  // The drop tables are cleared inside the core reset, one word of each a
  // cycle from the synchronizer's release. The flag is set with the
  // synchronizer and stays high until the sweep ends.
  logic       table_sweep;
  logic [9:0] table_sweep_address;

  reset_sweep core_sweep (
    .clk(core_clk), .async_reset(core_reset_request), .reset(core_reset),
    .sweep(table_sweep), .address(table_sweep_address)
  );

  // One copy of the core reset per unit, placed near its loads, so no reset
  // net spans the die. Every copy is set with the synchronizer and takes the
  // sweep flag, which is high whenever the synchronizer's output is, so all
  // are released in the same cycle, one after the flag falls.
  logic [3:0] link_reset, staging_reset;
  logic [1:0] lane_reset, aligner_reset;
  logic       merge_reset, egress_reset, counters_reset, host_reset, registers_reset, top_reset;

  for (genvar n = 0; n < LINKS; n++) begin : g_link_reset
    reset_copy receive_copy (
      .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(link_reset[n])
    );
    reset_copy staging_copy (
      .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(staging_reset[n])
    );
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_reset
    reset_copy lane_copy (
      .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(lane_reset[l])
    );
    reset_copy aligner_copy (
      .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(aligner_reset[l])
    );
  end

  reset_copy merge_copy (
    .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(merge_reset)
  );
  reset_copy egress_copy (
    .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(egress_reset)
  );
  reset_copy counters_copy (
    .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(counters_reset)
  );
  reset_copy host_copy (
    .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(host_reset)
  );
  reset_copy registers_copy (
    .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(registers_reset)
  );
  reset_copy top_copy (
    .clk(core_clk), .async_reset(core_reset_request), .reset_in(table_sweep), .reset(top_reset)
  );

  reset_sync tx_reset_sync (
    .clk(tx_sclk), .async_reset(transmit_reset_request), .reset(tx_reset)
  );

  reset_sync tx_left_reset_sync (
    .clk(tx_left_sclk), .async_reset(transmit_reset_request), .reset(tx_left_reset)
  );

  logic tx_right_locked, tx_left_locked;

  sync_bit #(.WIDTH(2)) lock_sync (
    .clk(core_clk), .reset(top_reset),
    .async_in({tx_right_locked_raw, tx_left_locked_raw}), .sync_out({tx_right_locked, tx_left_locked})
  );

  // register bank controls
  logic [3:0]  link_enable;
  logic [7:0]  crc_error_limit;
  logic        tx_training_request;
  logic [31:0] channel_enable;

  // receive links and their staging units
  logic [3:0]              link_up, link_aligned, link_clock_present;
  logic [3:0]              rx_event_header_error, rx_event_payload_error, rx_event_cut, rx_event_discard;
  logic [3:0][15:0]        rx_sync_error_count, rx_fifo_drop_count;
  logic [3:0][9:0]         rx_discard_count;
  logic [3:0]              staging_event_segment, staging_event_gap, staging_event_no_space;
  logic [3:0][15:0]        staging_occupancy;
  logic [3:0]              staging_event_drop;
  logic [3:0][2:0]         staging_event_drop_channel;
  logic [3:0][8:0]         staging_event_drop_bytes;

  // drop table window
  logic [3:0]              filter_write, filter_read, filter_read_valid;
  logic [8:0]              filter_address;
  logic [31:0]             filter_write_data;
  logic [3:0][31:0]        filter_read_data;

  logic [1:0][1:0]         segment_valid, segment_ready;
  segment_desc_t [1:0][1:0] segment_desc;
  logic [1:0][1:0]         lane_read_en;
  logic [1:0][1:0][2:0]    lane_read_channel;
  logic [1:0][1:0][BEAT_POS_BITS-1:0] lane_read_beat;
  logic [1:0][1:0][127:0]  read_data;
  logic [1:0][1:0]         read_lane_valid, read_aligner_valid;
  logic [1:0][1:0]         aligner_read_request, aligner_read_grant;
  logic [1:0][1:0][2:0]    aligner_read_channel;
  logic [1:0][1:0][BEAT_POS_BITS-1:0] aligner_read_beat;
  logic [1:0][1:0]         release_valid;
  logic [1:0][1:0][2:0]    release_channel;
  logic [1:0][1:0][POS_BITS-1:0] release_to;
  logic [1:0][1:0]         flush_done;

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    localparam int LANE = n / 2;
    localparam int SIDE = n % 2;

    logic      entry_valid, entry_ready;
    rx_entry_t entry;

    rx_link receive (
      .rx_clk_pad(rx_clk[n]), .rx_data_pad(rx_data[4*n +: 4]),
      .core_clk(core_clk), .core_reset(link_reset[n]),
      .link_enable(link_enable[n]), .crc_error_limit(crc_error_limit),
      .out_valid(entry_valid), .out_ready(entry_ready), .out_entry(entry),
      .flush_done(flush_done[LANE][SIDE]),
      .link_up(link_up[n]), .aligned(link_aligned[n]), .clock_present(link_clock_present[n]),
      .event_header_error(rx_event_header_error[n]), .event_payload_error(rx_event_payload_error[n]),
      .event_cut(rx_event_cut[n]), .sync_error_count(rx_sync_error_count[n]),
      .fifo_drop_count(rx_fifo_drop_count[n]),
      .discard_count(rx_discard_count[n]), .event_discard(rx_event_discard[n])
    );

    channel_staging staging (
      .core_clk(core_clk), .core_reset(staging_reset[n]),
      .in_valid(entry_valid), .in_ready(entry_ready), .in_entry(entry),
      .segment_valid(segment_valid[LANE][SIDE]), .segment_ready(segment_ready[LANE][SIDE]),
      .segment_desc(segment_desc[LANE][SIDE]),
      .lane_read_en(lane_read_en[LANE][SIDE]), .lane_read_channel(lane_read_channel[LANE][SIDE]),
      .lane_read_beat(lane_read_beat[LANE][SIDE]),
      .aligner_read_request(aligner_read_request[LANE][SIDE]),
      .aligner_read_channel(aligner_read_channel[LANE][SIDE]),
      .aligner_read_beat(aligner_read_beat[LANE][SIDE]), .aligner_read_grant(aligner_read_grant[LANE][SIDE]),
      .read_data(read_data[LANE][SIDE]), .read_lane_valid(read_lane_valid[LANE][SIDE]),
      .read_aligner_valid(read_aligner_valid[LANE][SIDE]),
      .release_valid(release_valid[LANE][SIDE]), .release_channel(release_channel[LANE][SIDE]),
      .release_to(release_to[LANE][SIDE]),
      .occupancy(staging_occupancy[n]), .event_segment(staging_event_segment[n]),
      .event_gap(staging_event_gap[n]), .event_no_space(staging_event_no_space[n]),
      .filter_write(filter_write[n]), .filter_read(filter_read[n]), .filter_address(filter_address),
      .filter_write_data(filter_write_data), .filter_read_data(filter_read_data[n]),
      .filter_read_valid(filter_read_valid[n]),
      .table_sweep(table_sweep), .table_sweep_address(table_sweep_address),
      .event_drop(staging_event_drop[n]), .event_drop_channel(staging_event_drop_channel[n]),
      .event_drop_bytes(staging_event_drop_bytes[n])
    );
  end

  // splitter lanes and frame aligners
  logic [1:0][2:0]          request_valid;
  request_desc_t [1:0][2:0] request;
  logic [1:0]               request_almost_full;
  frame_event_t [1:0][2:0]  lane_event;
  logic [1:0][2:0]          lane_error_place;
  logic [1:0][SID_BITS-1:0] lane_error_sid;
  logic [1:0][POS_BITS-1:0] lane_error_position;
  logic [1:0]               record_available, record_read, record_second, record_last;
  tx_word_t [1:0][1:0]      record_words;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic        desc_valid, desc_almost_full;
    frame_desc_t desc;

    splitter_lane lane (
      .core_clk(core_clk), .core_reset(lane_reset[l]),
      .segment_valid(segment_valid[l]), .segment_ready(segment_ready[l]), .segment_desc(segment_desc[l]),
      .read_en(lane_read_en[l]), .read_channel(lane_read_channel[l]), .read_beat(lane_read_beat[l]),
      .read_data(read_data[l]), .read_valid(read_lane_valid[l]),
      .channel_enable(channel_enable[16*l +: 16]),
      .desc_valid(desc_valid), .desc(desc), .desc_almost_full(desc_almost_full),
      .request_valid(request_valid[l]), .request(request[l]), .request_almost_full(request_almost_full[l]),
      .frame_event(lane_event[l]), .event_error_place(lane_error_place[l]),
      .event_error_sid(lane_error_sid[l]), .event_error_position(lane_error_position[l]),
      .flush_done(flush_done[l])
    );

    frame_aligner #(.LANE(l)) aligner (
      .core_clk(core_clk), .core_reset(aligner_reset[l]),
      .desc_valid(desc_valid), .desc(desc), .desc_almost_full(desc_almost_full),
      .read_request(aligner_read_request[l]), .read_channel(aligner_read_channel[l]),
      .read_beat(aligner_read_beat[l]), .read_grant(aligner_read_grant[l]),
      .read_data(read_data[l]), .read_valid(read_aligner_valid[l]),
      .release_valid(release_valid[l]), .release_channel(release_channel[l]), .release_to(release_to[l]),
      .record_available(record_available[l]), .record_read(record_read[l]),
      .record_words(record_words[l]), .record_second(record_second[l]), .record_last(record_last[l])
    );
  end

  // output merge and transmit link
  logic [1:0]     fifo_write;
  tx_word_t [1:0] fifo_words;
  logic           fifo_training, fifo_blocked;
  logic [8:0]     fifo_level, fifo_left_level;
  logic           tx_trained, tx_training;
  logic           tx_event_training, tx_event_record, tx_event_discard;
  logic [1:0]     tx_event_request_word;
  logic [9:0]     tx_discard_count;

  output_merge merge (
    .core_clk(core_clk), .core_reset(merge_reset),
    .request_valid(request_valid), .request(request), .request_almost_full(request_almost_full),
    .record_available(record_available), .record_read(record_read), .record_words(record_words),
    .record_second(record_second), .record_last(record_last),
    .training_request(tx_training_request),
    .fifo_write(fifo_write), .fifo_words(fifo_words), .fifo_training(fifo_training),
    .fifo_blocked(fifo_blocked), .fifo_level(fifo_level), .fifo_left_level(fifo_left_level),
    .event_training(tx_event_training), .event_record(tx_event_record),
    .event_request_word(tx_event_request_word),
    .discard_count(tx_discard_count), .event_discard(tx_event_discard)
  );

  // nextpnr-ecp5 gives out the edge clocks of a bank in name order of the
  // gearboxes, and the transmit gearboxes of banks 3 and 6 must come before
  // those of links 3 and 1, so this instance name sorts ahead of g_link
  tx_link egress (
    .core_clk(core_clk), .core_reset(egress_reset),
    .tx_fast_clk(tx_fast_clk), .tx_sclk(tx_sclk), .tx_sclk_reset(tx_reset),
    .tx_left_fast_clk(tx_left_fast_clk), .tx_left_sclk(tx_left_sclk), .tx_left_sclk_reset(tx_left_reset),
    .fifo_write(fifo_write), .fifo_words(fifo_words), .fifo_training(fifo_training),
    .fifo_blocked(fifo_blocked), .fifo_level(fifo_level), .fifo_left_level(fifo_left_level),
    .tx_trained(tx_trained), .tx_training(tx_training),
    .tx_clk_pad(tx_clk), .tx_strobe_pad(tx_strobe), .tx_data_pad(tx_data)
  );

  // statistics and error capture
  logic        error_valid, error_rearm;
  logic [7:0]  error_code;
  logic [4:0]  error_channel;
  logic [13:0] error_sid;
  logic [14:0] error_position;
  logic        stat_read_en, stat_read_valid;
  logic [15:0] stat_read_address;
  logic [31:0] stat_read_data;

  statistics counters (
    .core_clk(core_clk), .core_reset(counters_reset),
    .rx_event_header_error(rx_event_header_error), .rx_event_payload_error(rx_event_payload_error),
    .rx_event_cut(rx_event_cut), .rx_sync_error_count(rx_sync_error_count),
    .rx_fifo_drop_count(rx_fifo_drop_count),
    .rx_discard_count(rx_discard_count), .rx_event_discard(rx_event_discard),
    .staging_event_segment(staging_event_segment), .staging_event_gap(staging_event_gap),
    .staging_event_no_space(staging_event_no_space),
    .staging_event_drop(staging_event_drop), .staging_event_drop_channel(staging_event_drop_channel),
    .staging_event_drop_bytes(staging_event_drop_bytes),
    .table_sweep(table_sweep), .table_sweep_address(table_sweep_address),
    .lane_event(lane_event), .lane_error_place(lane_error_place), .lane_error_sid(lane_error_sid),
    .lane_error_position(lane_error_position),
    .tx_event_training(tx_event_training), .tx_event_record(tx_event_record),
    .tx_event_request_word(tx_event_request_word), .tx_discard_count(tx_discard_count),
    .tx_event_discard(tx_event_discard),
    .error_valid(error_valid), .error_code(error_code), .error_channel(error_channel),
    .error_sid(error_sid), .error_position(error_position), .error_rearm(error_rearm),
    .stat_read_en(stat_read_en), .stat_read_address(stat_read_address),
    .stat_read_data(stat_read_data), .stat_read_valid(stat_read_valid)
  );

  // host port and register bank
  logic [3:0]  qspi_io_in, qspi_io_out;
  logic        qspi_io_oe;
  logic        wb_cyc, wb_stb, wb_we, wb_ack;
  logic [15:0] wb_adr;
  logic [31:0] wb_dat_w, wb_dat_r;
  logic [3:0]  wb_sel;

  for (genvar k = 0; k < 4; k++) begin : g_qspi_io
    BB qspi_buffer (.I(qspi_io_out[k]), .T(!qspi_io_oe), .O(qspi_io_in[k]), .B(qspi_io[k]));
  end

  qspi_slave host (
    .core_clk(core_clk), .core_reset(host_reset),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n),
    .qspi_io_in(qspi_io_in), .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
    .wb_cyc(wb_cyc), .wb_stb(wb_stb), .wb_we(wb_we), .wb_adr(wb_adr),
    .wb_dat_w(wb_dat_w), .wb_sel(wb_sel), .wb_dat_r(wb_dat_r), .wb_ack(wb_ack)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  register_bank registers (
    .core_clk(core_clk), .core_reset(registers_reset),
    .wb_cyc(wb_cyc), .wb_stb(wb_stb), .wb_we(wb_we), .wb_adr(wb_adr),
    .wb_dat_w(wb_dat_w), .wb_sel(wb_sel), .wb_dat_r(wb_dat_r), .wb_ack(wb_ack),
    .link_enable(link_enable), .crc_error_limit(crc_error_limit),
    .tx_training_request(tx_training_request), .channel_enable(channel_enable),
    .staging_peak_clear(),
    .link_up(link_up), .link_aligned(link_aligned), .link_clock_present(link_clock_present),
    .tx_trained(tx_trained), .tx_training(tx_training),
    .tx_right_locked(tx_right_locked), .tx_left_locked(tx_left_locked),
    .staging_occupancy(staging_occupancy),
    .error_valid(error_valid), .error_code(error_code), .error_channel(error_channel),
    .error_sid(error_sid), .error_position(error_position), .error_rearm(error_rearm),
    .stat_read_en(stat_read_en), .stat_read_address(stat_read_address),
    .stat_read_data(stat_read_data), .stat_read_valid(stat_read_valid),
    .filter_write(filter_write), .filter_read(filter_read), .filter_address(filter_address),
    .filter_write_data(filter_write_data), .filter_read_data(filter_read_data),
    .filter_read_valid(filter_read_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // status pins: core running, transmit trained, all links up, error held
  logic [3:1] status_held;

  always_ff @(posedge core_clk or posedge top_reset) begin
    if (top_reset) status_held <= '0;
    else           status_held <= {error_valid, &link_up, tx_trained};
  end

  assign status = {status_held, !top_reset};

endmodule
