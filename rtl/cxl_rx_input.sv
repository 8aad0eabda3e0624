// Receive input capture

module cxl_rx_input (
  input  logic            clk,
  input  logic            rst,
  input  logic [511:0]    rx_beat,
  input  logic            rx_valid,
  input  logic            rx_first,
  output logic [511:0]    beat,
  output logic            beat_valid,
  output logic [1:0]      beat_index,
  output logic [2:0][7:0] beat_parity,
  output logic            flit_done,
  output logic            flit_cut
);

  logic [511:0]    capture_beat;
  logic            capture_valid;
  logic            capture_first;
  logic [1:0]      beats_seen;
  logic            flit_start;
  logic            flit_continue;
  logic            flit_short;
  logic [1:0]      cut_pending;
  logic [2:0][7:0] capture_parity;

  // Sample the PCS pins on the falling edge
  // The PCS may change its outputs up to 350 ps after the rising edge, so the
  // half cycle after the falling edge is the only safe window.
  always_ff @(negedge clk) begin
    capture_beat <= rx_beat;
    capture_valid <= rx_valid;
    capture_first <= rx_first;
  end

  // Track the beat position
  assign flit_start = capture_valid & capture_first;
  assign flit_continue = capture_valid & ~capture_first & (beats_seen != 2'd0);
  assign flit_short = (beats_seen != 2'd0) & ~flit_continue;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_seen <= 2'd0;
    end else if (flit_start) begin
      beats_seen <= 2'd1;
    end else if (flit_continue) begin
      beats_seen <= beats_seen + 2'd1;
    end else begin
      beats_seen <= 2'd0;
    end
  end

  // Sum the bytes of each lane class
  // Lane k carries codeword (b + k) mod 3, so these sums feed S0 directly. They
  // are formed in the half cycle after capture to shorten the R1 path into the
  // log tables.
  always_comb begin
    capture_parity = '0;
    for (int k = 0; k < 64; k++) begin
      capture_parity[k % 3] = capture_parity[k % 3] ^ capture_beat[8*k +: 8];
    end
  end

  // Register the beat at R1
  always_ff @(posedge clk) begin
    beat <= capture_beat;
    beat_parity <= capture_parity;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      flit_done <= 1'b0;
    end else begin
      beat_valid <= flit_start | flit_continue;
      beat_index <= flit_start ? 2'd0 : beats_seen;
      flit_done <= flit_continue & (beats_seen == 2'd3);
    end
  end

  // Report a cut-short flit when its last beat was due
  // Keeping the nominal end cycle means its report never meets that of the
  // flit before or after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_pending <= 2'd0;
      flit_cut <= 1'b0;
    end else begin
      cut_pending[1] <= flit_short & (beats_seen == 2'd1);
      cut_pending[0] <= (flit_short & (beats_seen == 2'd2)) | cut_pending[1];
      flit_cut <= (flit_short & (beats_seen == 2'd3)) | cut_pending[0];
    end
  end

  // Check that a completed flit and a cut flit never end together
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(flit_done && flit_cut));
    end
  end

endmodule
