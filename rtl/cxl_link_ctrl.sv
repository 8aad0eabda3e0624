// Link control
module cxl_link_ctrl
  import cxl_ll_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pcs_link_up,
  input  logic        link_enable,
  input  logic [15:0] replay_timeout,

  // transmit path
  input  logic [2:0]  tx_grant,
  input  logic        tx_payload_start,
  input  logic        tx_header_taken,
  input  logic [1:0]  tx_header_cmd,
  input  logic        tx_replay_active,
  output logic        lc_send_enable,
  output logic        lc_init_mode,
  output logic        lc_init_seen,
  output logic [1:0]  lc_ack_cmd,
  output logic [9:0]  lc_ack_seq,
  output logic [9:0]  lc_next_seq,
  output logic        lc_window_full,
  output logic [2:0]  lc_credit_nonzero,
  output logic        lc_replay_req,
  output logic [9:0]  lc_replay_seq,

  // receive path
  input  logic        rx_flit_valid,
  input  logic        rx_flit_good,
  input  logic [1:0]  rx_flit_type,
  input  logic [1:0]  rx_ack_cmd,
  input  logic [9:0]  rx_ack_seq,
  input  logic        rx_init_seen,
  input  logic [9:0]  rx_seq,
  input  logic [7:0]  rx_remote_freed_cache,
  input  logic [7:0]  rx_remote_freed_mem,
  input  logic [7:0]  rx_remote_freed_io,
  input  logic        rx_flit_accepted,
  input  logic [1:0]  rx_corrected,
  input  logic        rx_corrected_valid,
  output logic [9:0]  lc_expect_seq,
  output logic        lc_payload_enable,
  output logic        lc_restart,

  // status and counters
  output logic        status_link_up,
  output logic        status_run,
  output logic [15:0] count_corrected,
  output logic [15:0] count_crc_fail,
  output logic [15:0] count_nak_sent,
  output logic [15:0] count_nak_received,
  output logic [15:0] count_replay
);

  localparam logic [15:0] TIMEOUT_FLOOR = 16'd64;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0400;
  localparam logic [7:0] CREDIT_LIMIT = 8'd128;
  localparam logic [8:0] RESTART_HOLD = 9'd256;

  // link state
  logic        link_up_capture;
  logic        link_up;
  logic        hold;
  logic        holding;
  logic [8:0]  hold_count;
  logic        hold_done;
  logic        ignore_flits;
  logic        run;
  logic        seen;
  logic [9:0]  expect_seq;
  logic        nak_due;
  logic        nak_pending;
  logic [9:0]  oldest_seq;
  logic [9:0]  next_seq;
  logic [9:0]  replay_from;
  logic [15:0] timer;
  logic [15:0] timeout_limit;
  logic [7:0]  credit [3];
  logic [7:0]  last_freed [3];

  // received flit, decoded
  logic        flit_valid;
  logic        flit_good;
  logic [1:0]  flit_type;
  logic [1:0]  flit_ack_cmd;
  logic [9:0]  flit_ack_seq;
  logic        flit_init_seen;
  logic        flit_accepted;
  logic        flit_ack_in_window;
  logic        flit_ack_advance;
  logic        flit_ack_at_next;
  logic        flit_duplicate;
  logic [7:0]  flit_freed [3];
  logic [7:0]  flit_freed_step [3];

  // decode the received fields
  logic [7:0]  remote_freed [3];
  logic [9:0]  ack_ahead;
  logic [9:0]  unacked_count;
  logic [9:0]  expect_behind;

  // flit actions
  logic        flit_is_init;
  logic        flit_is_payload;
  logic        good_flit;
  logic        init_restart;
  logic        init_in_init;
  logic        run_flit;
  logic        enter_run;
  logic        take_freed;
  logic        bad_in_run;
  logic        payload_flit;
  logic        expect_advance;
  logic        nak_cause;
  logic        nak_sent;
  logic        oldest_advance;
  logic        replay_busy;
  logic        nak_replay;
  logic        timer_expired;
  logic        timer_replay;
  logic        restart_now;
  logic        leave_run;

  // next state
  logic        run_next;
  logic        seen_next;
  logic [9:0]  expect_next;
  logic        nak_due_next;
  logic        nak_pending_next;
  logic [9:0]  oldest_next;
  logic [9:0]  next_seq_next;
  logic [9:0]  window_next;
  logic        replay_req_next;
  logic [9:0]  replay_seq_next;
  logic [15:0] timer_next;
  logic [7:0]  credit_next [3];
  logic [7:0]  last_freed_next [3];
  logic [16:0] corrected_sum;

  assign remote_freed[0] = rx_remote_freed_cache;
  assign remote_freed[1] = rx_remote_freed_mem;
  assign remote_freed[2] = rx_remote_freed_io;

  // Capture link_up on the falling edge
  // The PCS may change link_up from 0 ps to 350 ps after its clock pin, like
  // the receive beats, so it is taken on the same edge as they are.
  always_ff @(negedge clk) begin
    link_up_capture <= pcs_link_up;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_up_capture;
    end
  end

  // Hold in INIT while the link is down or disabled
  assign hold = ~link_up | ~link_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b1;
    end else begin
      holding <= hold;
    end
  end

  // Time the restart hold
  // The hold runs while the link is down or disabled, including the link
  // reset, and for RESTART_HOLD cycles after. Every flit that reaches the
  // link control meanwhile is dropped whole, so init flits that the far end
  // sent for an earlier handshake cannot start a session. 256 cycles cover a
  // round trip of up to 230 cycles from the transmit pins to the receive pins,
  // the far end's turnaround included.
  assign hold_done = (hold_count == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= RESTART_HOLD;
    end else if (hold) begin
      hold_count <= RESTART_HOLD;
    end else if (!hold_done) begin
      hold_count <= hold_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ignore_flits <= 1'b1;
    end else begin
      ignore_flits <= hold | (hold_count > 9'd1);
    end
  end

  // Floor the replay timeout
  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_limit <= TIMEOUT_RESET;
    end else if (replay_timeout < TIMEOUT_FLOOR) begin
      timeout_limit <= TIMEOUT_FLOOR;
    end else begin
      timeout_limit <= replay_timeout;
    end
  end

  // Decode the received flit against the window and E
  assign ack_ahead = rx_ack_seq - oldest_seq;
  assign unacked_count = next_seq - oldest_seq;
  assign expect_behind = expect_seq - rx_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= rx_flit_valid & ~hold & ~ignore_flits;
    end
  end

  always_ff @(posedge clk) begin
    flit_good <= rx_flit_good;
    flit_type <= rx_flit_type;
    flit_ack_cmd <= rx_ack_cmd;
    flit_ack_seq <= rx_ack_seq;
    flit_init_seen <= rx_init_seen;
    flit_accepted <= rx_flit_accepted;
    flit_ack_in_window <= (ack_ahead <= unacked_count);
    flit_ack_advance <= (ack_ahead <= unacked_count) & (ack_ahead != 10'd0);
    flit_ack_at_next <= (rx_ack_seq == next_seq);
    flit_duplicate <= (expect_behind != 10'd0) & (expect_behind <= 10'd512);
  end

  for (genvar c = 0; c < 3; c++) begin : g_decode_freed
    always_ff @(posedge clk) begin
      flit_freed[c] <= remote_freed[c];
      flit_freed_step[c] <= remote_freed[c] - last_freed[c];
    end
  end

  // Classify the flit by the link control rules
  assign flit_is_init = (flit_type == FLIT_INIT);
  assign flit_is_payload = (flit_type == FLIT_IO) | (flit_type == FLIT_CACHEMEM);
  assign good_flit = flit_valid & flit_good;
  assign init_restart = good_flit & flit_is_init & run & ~flit_init_seen;
  assign init_in_init = good_flit & flit_is_init & ~run;
  assign run_flit = good_flit & ~flit_is_init & (run | seen);
  assign enter_run = ~run & ((init_in_init & flit_init_seen) | run_flit);
  assign take_freed = run_flit | init_in_init;
  assign bad_in_run = flit_valid & ~flit_good & run;
  assign restart_now = hold | init_restart;

  // Advance E, and make a nak due once
  assign payload_flit = run_flit & flit_is_payload;
  assign expect_advance = payload_flit & flit_accepted;
  assign nak_cause = bad_in_run | (payload_flit & ~flit_accepted & ~flit_duplicate);
  assign nak_sent = tx_header_taken & (tx_header_cmd == ACK_NAK);

  assign expect_next = restart_now ? 10'd0 : expect_seq + {9'd0, expect_advance};
  assign nak_due_next = ~restart_now & ~expect_advance & ~nak_sent & (nak_due | (nak_cause & ~nak_pending));
  assign nak_pending_next = ~restart_now & ~expect_advance & (nak_pending | nak_sent);

  // Take acks and naks inside the window
  // A nak that names A also starts a replay. The acks of the flits before the
  // lost one usually arrive first and move A onto it, so a window of A < X
  // alone would leave that loss to the timer.
  assign oldest_advance = run_flit & (flit_ack_cmd != ACK_NONE) & flit_ack_advance;
  assign replay_busy = lc_replay_req | tx_replay_active;
  assign nak_replay = run_flit & (flit_ack_cmd == ACK_NAK) & flit_ack_in_window & ~flit_ack_at_next
                    & ~(replay_busy & (replay_from == flit_ack_seq));

  assign oldest_next = restart_now ? 10'd0 : (oldest_advance ? flit_ack_seq : oldest_seq);
  assign next_seq_next = restart_now ? 10'd0 : next_seq + {9'd0, tx_payload_start};
  assign window_next = next_seq_next - oldest_next;

  // Replay from A when the timer expires
  // An advance of A in the same cycle restarts the timer instead, and a nak
  // replay in that cycle supplies the start.
  assign timer_expired = (timer >= timeout_limit);
  assign timer_replay = timer_expired & (oldest_seq != next_seq) & ~oldest_advance;
  assign replay_req_next = ~restart_now & (nak_replay | timer_replay);
  assign replay_seq_next = nak_replay ? flit_ack_seq : oldest_seq;

  always_comb begin
    if (restart_now | oldest_advance | replay_req_next | (oldest_seq == next_seq)) begin
      timer_next = 16'd0;
    end else begin
      timer_next = timer + 16'd1;
    end
  end

  // Count credits, with returns from freed-count steps
  for (genvar c = 0; c < 3; c++) begin : g_credit
    logic [7:0] granted;

    assign granted = {7'd0, tx_grant[c]};

    always_comb begin
      if (hold) begin
        credit_next[c] = 8'd0;
        last_freed_next[c] = 8'd0;
      end else if (init_restart) begin
        credit_next[c] = flit_freed[c];
        last_freed_next[c] = flit_freed[c];
      end else if (take_freed) begin
        credit_next[c] = credit[c] + flit_freed_step[c] - granted;
        last_freed_next[c] = flit_freed[c];
      end else begin
        credit_next[c] = credit[c] - granted;
        last_freed_next[c] = last_freed[c];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[c] <= 8'd0;
        last_freed[c] <= 8'd0;
        lc_credit_nonzero[c] <= 1'b0;
      end else begin
        credit[c] <= credit_next[c];
        last_freed[c] <= last_freed_next[c];
        lc_credit_nonzero[c] <= (credit_next[c] != 8'd0) & run_next;
      end
    end

    // Check the credit bounds
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (credit_next[c] <= CREDIT_LIMIT);
        assert (!(tx_grant[c] && (credit[c] == 8'd0)));
      end
    end
  end

  // Step the state machine
  assign run_next = ~hold & ~init_restart & (run | enter_run);
  assign seen_next = ~hold & (seen | init_in_init);
  assign leave_run = run & ~run_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      seen <= 1'b0;
      expect_seq <= 10'd0;
      nak_due <= 1'b0;
      nak_pending <= 1'b0;
      oldest_seq <= 10'd0;
      next_seq <= 10'd0;
      replay_from <= 10'd0;
      timer <= 16'd0;
    end else begin
      run <= run_next;
      seen <= seen_next;
      expect_seq <= expect_next;
      nak_due <= nak_due_next;
      nak_pending <= nak_pending_next;
      oldest_seq <= oldest_next;
      next_seq <= next_seq_next;
      if (replay_req_next) begin
        replay_from <= replay_seq_next;
      end
      timer <= timer_next;
    end
  end

  // Register the outputs from the next state
  // The transmit path merges the header one cycle after it decides the flit,
  // so a flit decided in the last RUN cycle takes its header in INIT. For that
  // cycle the ack number is kept and the command is ack, never nak, so no nak
  // becomes pending across the restart. Credits read as zero outside RUN,
  // which stops further grants into that flit.
  always_ff @(posedge clk) begin
    if (rst) begin
      lc_send_enable <= 1'b0;
      lc_init_mode <= 1'b1;
      lc_init_seen <= 1'b0;
      lc_ack_cmd <= ACK_NONE;
      lc_ack_seq <= 10'd0;
      lc_window_full <= 1'b0;
      lc_replay_req <= 1'b0;
      lc_replay_seq <= 10'd0;
      lc_payload_enable <= 1'b0;
      lc_restart <= 1'b0;
    end else begin
      lc_send_enable <= link_up & link_enable;
      lc_init_mode <= ~run_next;
      lc_init_seen <= seen_next;
      if (leave_run) begin
        lc_ack_cmd <= ACK_ACK;
      end else if (~run_next) begin
        lc_ack_cmd <= ACK_NONE;
      end else if (nak_due_next) begin
        lc_ack_cmd <= ACK_NAK;
      end else begin
        lc_ack_cmd <= ACK_ACK;
      end
      if (~leave_run) begin
        lc_ack_seq <= expect_next;
      end
      lc_window_full <= (window_next >= 10'(REPLAY_FLITS));
      lc_replay_req <= replay_req_next;
      lc_replay_seq <= replay_seq_next;
      lc_payload_enable <= run_next | seen_next;
      lc_restart <= (hold & ~holding) | (init_restart & ~hold);
    end
  end

  assign lc_expect_seq = expect_seq;
  assign lc_next_seq = next_seq;
  assign status_link_up = link_up;
  assign status_run = run;

  // Count events, saturating
  assign corrected_sum = {1'b0, count_corrected} + {15'd0, rx_corrected};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_corrected <= 16'd0;
      count_crc_fail <= 16'd0;
      count_nak_sent <= 16'd0;
      count_nak_received <= 16'd0;
      count_replay <= 16'd0;
    end else begin
      if (rx_corrected_valid) begin
        count_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      end
      if (bad_in_run & (count_crc_fail != 16'hFFFF)) begin
        count_crc_fail <= count_crc_fail + 16'd1;
      end
      if (nak_sent & (count_nak_sent != 16'hFFFF)) begin
        count_nak_sent <= count_nak_sent + 16'd1;
      end
      if (replay_req_next & nak_replay & (count_nak_received != 16'hFFFF)) begin
        count_nak_received <= count_nak_received + 16'd1;
      end
      if (replay_req_next & (count_replay != 16'hFFFF)) begin
        count_replay <= count_replay + 16'd1;
      end
    end
  end

endmodule
