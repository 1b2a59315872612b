module rx_link_manager
  import splitter_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        link_enable,
  input  logic        flush_done,

  input  logic        fifo_reset,
  input  logic [70:0] fifo_data,
  input  logic        fifo_empty,
  input  logic [9:0]  fifo_level,
  output logic        fifo_read,

  input  logic        aligned_sync,
  input  logic        stopped_sync,
  input  logic        activity_sync,
  input  logic [2:0]  sync_error_gray,
  input  logic [1:0]  header_error_gray,
  input  logic [1:0]  payload_error_gray,
  input  logic [1:0]  fifo_drop_gray,
  output logic        link_reset_request,
  output logic        edge_stop,
  output logic        edge_reset,

  output logic        out_valid,
  input  logic        out_ready,
  output rx_entry_t   out_entry,

  output logic        link_up,
  output logic        aligned,
  output logic        clock_present,
  output logic        event_header_error,
  output logic        event_payload_error,
  output logic        event_cut,
  output logic [15:0] sync_error_count,
  output logic [15:0] fifo_drop_count,
  output logic [9:0]  discard_count,
  output logic        event_discard
);

  localparam int HOLD_CYCLES = 16;

  // edge clock start-up steps of 8 core cycles (85 ns, over 25 edge clock
  // periods)
  localparam int START_STEP_LOG2 = 3;

  typedef enum logic [1:0] {
    HOLD,
    RUN,
    CUT,
    FLUSH
  } state_t;

  state_t state;

  // clock activity
  logic       activity_last;
  logic [6:0] quiet_cycles;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      activity_last <= 1'b0;
      quiet_cycles  <= 7'(RX_CLOCK_TIMEOUT);
    end else begin
      activity_last <= activity_sync;
      if (activity_sync != activity_last)            quiet_cycles <= '0;
      else if (quiet_cycles != 7'(RX_CLOCK_TIMEOUT)) quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) clock_present <= 1'b0;
    else            clock_present <= (quiet_cycles != 7'(RX_CLOCK_TIMEOUT));
  end

  assign aligned = aligned_sync;

  // the block ram output is registered before any decoding, because its
  // clock-to-out takes half of the core_clk period, so an entry arrives two
  // cycles after its read
  logic        fetched;
  logic        arrival_valid;
  logic        discarding;
  logic        processing;
  logic        is_control;
  rx_entry_t   arriving;

  always_ff @(posedge core_clk) begin
    if (fetched) begin
      is_control <= fifo_data[70];
      arriving   <= fifo_data[69:0];
    end
  end

  // the only control entry is the cut, in order behind the last segment
  // before the cut point
  logic ordered_cut;

  assign processing  = arrival_valid && !discarding;
  assign ordered_cut = processing && is_control;

  // output buffer, then the output register that staging sees
  rx_entry_t  buffer [4];
  logic [1:0] buffer_head, buffer_tail;
  logic [2:0] buffer_count;
  logic       push, pop;
  logic       load;
  logic       flush_load;
  rx_entry_t  flush_entry;

  assign flush_entry = {ENTRY_FLUSH, 4'd0, 64'd0};

  assign push       = processing && !is_control;
  assign load       = !out_valid || out_ready;
  assign pop        = load && (buffer_count != 3'd0);
  assign flush_load = load && (state == FLUSH) && (buffer_count == 3'd0);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_entry <= '0;
    end else if (load) begin
      out_valid <= (buffer_count != 3'd0) || flush_load;
      out_entry <= (buffer_count != 3'd0) ? buffer[buffer_head] : flush_entry;
    end
  end

  // no read is issued in the cycle a drain starts, so the level taken then
  // is exactly what is left to pass on
  logic [9:0] reads_left;
  logic       read_allowed;
  logic       drain_cut;

  assign drain_cut = !clock_present || !link_enable;

  always_comb begin
    case (state)
      RUN:     read_allowed = !drain_cut;
      CUT:     read_allowed = (reads_left != '0) && !discarding;
      default: read_allowed = 1'b0;
    endcase
  end

  // local copy of the fifo reset, so the reset never feeds the read logic
  (* keep *) logic fifo_reset_hold;

  (* keep *) always_ff @(posedge core_clk or posedge fifo_reset) begin
    if (fifo_reset) fifo_reset_hold <= 1'b1;
    else            fifo_reset_hold <= 1'b0;
  end

  assign fifo_read = read_allowed && !fifo_reset_hold && !fifo_empty
                  && ({1'b0, buffer_count} + {3'b000, fetched} + {3'b000, arrival_valid} <= 4'd3);

  // Every arrival is written at the tail, pushed or not, so the write enables
  // depend on arrival_valid alone. The read limit above keeps the tail entry
  // free whenever an arrival is present.
  always_ff @(posedge core_clk) begin
    if (arrival_valid) buffer[buffer_tail] <= arriving;
  end

  // link state
  logic [4:0] hold_count;
  logic       starting;
  logic [START_STEP_LOG2+1:0] start_count;
  logic       start_ready;
  logic       flush_pending;
  logic       was_up;
  logic       cut_counted;
  logic [9:0] dropped;
  logic       flush_taken;

  // the marker counts as passed on once it sits in the output register,
  // because flush_done can only follow its transfer
  assign flush_taken        = flush_load;
  assign link_reset_request = (state == HOLD);
  assign start_ready        = (hold_count == 5'(HOLD_CYCLES)) && !flush_pending && clock_present && link_enable;

  // Edge clock start-up, run in HOLD before every release: stop the edge
  // clock, reset the divider and the gearboxes, release the reset and restart
  // the clock, one step each. rx_sclk stands still for three steps, under 32
  // quiet cycles with the toggle's own lag, against the 64 that declare the
  // clock lost. The activity detector is therefore not gated, and a clock
  // that really stops meanwhile is still caught.
  logic [1:0] start_step;

  assign start_step = start_count[START_STEP_LOG2 +: 2];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      edge_stop  <= 1'b0;
      edge_reset <= 1'b0;
    end else begin
      edge_stop  <= starting && (start_step != 2'd3);
      edge_reset <= starting && (start_step == 2'd1);
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state               <= HOLD;
      hold_count          <= '0;
      starting            <= 1'b0;
      start_count         <= '0;
      flush_pending       <= 1'b0;
      was_up              <= 1'b0;
      cut_counted         <= 1'b0;
      fetched             <= 1'b0;
      arrival_valid       <= 1'b0;
      discarding          <= 1'b0;
      reads_left          <= '0;
      dropped             <= '0;
      buffer_head         <= '0;
      buffer_tail         <= '0;
      buffer_count        <= '0;
      discard_count       <= '0;
      link_up             <= 1'b0;
      event_cut           <= 1'b0;
      event_discard       <= 1'b0;
    end else begin
      fetched             <= fifo_read;
      arrival_valid       <= fetched;
      event_cut           <= 1'b0;
      event_discard       <= 1'b0;
      link_up             <= (state == RUN) && aligned_sync;

      if (flush_done) flush_pending <= 1'b0;
      if (arrival_valid && discarding) dropped <= dropped + 1'b1;

      if (push) buffer_tail <= buffer_tail + 1'b1;
      if (pop) buffer_head <= buffer_head + 1'b1;
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, pop};

      case (state)
        // a start-up, once begun, runs to its end and is run again if the
        // clock or the enable has gone meanwhile
        HOLD: begin
          if (hold_count != 5'(HOLD_CYCLES)) hold_count <= hold_count + 1'b1;
          if (!starting) begin
            starting    <= start_ready;
            start_count <= '0;
          end else begin
            start_count <= start_count + 1'b1;
            if (&start_count) begin
              starting <= 1'b0;
              if (clock_present && link_enable) begin
                state       <= RUN;
                was_up      <= 1'b0;
                cut_counted <= 1'b0;
                discarding <= 1'b0;
                dropped    <= '0;
              end
            end
          end
        end

        // A stop at alignment loss or at the error limit is counted as soon
        // as it crosses, because its cut entry can wait behind a stalled
        // staging for longer than the decision window. The cut then comes
        // in order and is not counted again.
        RUN: begin
          if (aligned_sync) was_up <= 1'b1;
          if (stopped_sync && !cut_counted) begin
            cut_counted <= 1'b1;
            event_cut   <= was_up || aligned_sync;
          end
          if (ordered_cut) begin
            state      <= CUT;
            discarding <= 1'b1;
            reads_left <= '0;
            event_cut  <= (was_up || aligned_sync) && !cut_counted;
          end else if (drain_cut) begin
            state      <= CUT;
            reads_left <= fifo_level;
            event_cut  <= (was_up || aligned_sync) && !cut_counted;
          end
        end

        CUT: begin
          if (ordered_cut) begin
            discarding <= 1'b1;
            reads_left <= '0;
          end else if (fifo_read) begin
            reads_left <= reads_left - 1'b1;
          end
          if ((reads_left == '0) && !fetched && !arrival_valid && (buffer_count == 3'd0)) state <= FLUSH;
        end

        FLUSH: begin
          if (flush_taken) begin
            state         <= HOLD;
            hold_count    <= '0;
            flush_pending <= 1'b1;
            discard_count <= dropped + fifo_level;
            event_discard <= (dropped != '0) || (fifo_level != '0);
          end
        end

        default: state <= HOLD;
      endcase
    end
  end

  // Link counts, sampled every cycle from their synchronizers, a step being
  // the difference from the last sample. Steps are taken in RUN only. A
  // count before an ordered cut arrives ahead of the cut entry, while words
  // that reach a link still running after a drain cut are past its cut
  // point. Outside RUN the last samples are held at zero, because in HOLD
  // the receive domain is reset and its codes return to zero, which is no
  // count.
  logic       running;
  logic [2:0] sync_error_binary, sync_error_last, sync_error_step;
  logic [1:0] fifo_drop_binary, fifo_drop_last, fifo_drop_step;
  logic [1:0] header_error_last, payload_error_last;

  assign running           = (state == RUN);
  assign sync_error_binary = {sync_error_gray[2], ^sync_error_gray[2:1], ^sync_error_gray};
  assign fifo_drop_binary  = {fifo_drop_gray[1], ^fifo_drop_gray};

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      sync_error_last     <= '0;
      sync_error_step     <= '0;
      fifo_drop_last      <= '0;
      fifo_drop_step      <= '0;
      header_error_last   <= '0;
      payload_error_last  <= '0;
      event_header_error  <= 1'b0;
      event_payload_error <= 1'b0;
    end else if (!running) begin
      sync_error_last     <= '0;
      sync_error_step     <= '0;
      fifo_drop_last      <= '0;
      fifo_drop_step      <= '0;
      header_error_last   <= '0;
      payload_error_last  <= '0;
      event_header_error  <= 1'b0;
      event_payload_error <= 1'b0;
    end else begin
      sync_error_last     <= sync_error_binary;
      sync_error_step     <= sync_error_binary - sync_error_last;
      fifo_drop_last      <= fifo_drop_binary;
      fifo_drop_step      <= fifo_drop_binary - fifo_drop_last;
      header_error_last   <= header_error_gray;
      payload_error_last  <= payload_error_gray;
      event_header_error  <= (header_error_gray != header_error_last);
      event_payload_error <= (payload_error_gray != payload_error_last);
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      sync_error_count <= '0;
      fifo_drop_count  <= '0;
    end else begin
      sync_error_count <= sync_error_count + 16'(sync_error_step);
      fifo_drop_count  <= fifo_drop_count + 16'(fifo_drop_step);
    end
  end

`ifndef SYNTHESIS
  // nothing is checked at the first edge, which falls in reset
  logic clocked;

  initial clocked = 1'b0;

  always @(posedge core_clk) begin
    clocked <= 1'b1;
    if (clocked && arrival_valid && buffer_count == 3'd4)
      $error("rx_link_manager: arrival with the output buffer full");
    if (clocked && running && (header_error_gray == ~header_error_last || payload_error_gray == ~payload_error_last))
      $error("rx_link_manager: an error count stepped twice between samples");
    if (clocked && (state == HOLD) && starting && (&start_count)
        && ({sync_error_gray, header_error_gray, payload_error_gray, fifo_drop_gray} != '0))
      $error("rx_link_manager: link counts not at zero when the link reset is released");
  end
`endif

endmodule
