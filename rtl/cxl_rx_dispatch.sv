// Receive message dispatch

module cxl_rx_dispatch
  import cxl_ll_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [271:0] corrected_beat,
  input  logic [239:0] corrected_tail,
  input  logic [1:0]   decode_type,
  input  logic [1:0]   decode_ack_cmd,
  input  logic [9:0]   decode_ack_seq,
  input  logic         decode_init_seen,
  input  logic [9:0]   decode_seq,
  input  logic [7:0]   decode_freed_cache,
  input  logic [7:0]   decode_freed_mem,
  input  logic [7:0]   decode_freed_io,
  input  logic [3:0]   decode_cache_mask,
  input  logic [3:0]   decode_mem_mask,
  input  logic [3:0]   decode_io_mask,
  input  logic         decode_cache_even,
  input  logic         decode_allowed,
  input  logic         decode_done,
  input  logic         decode_cut,
  input  logic         crc_good,
  input  logic [9:0]   lc_expect_seq,
  input  logic         lc_payload_enable,
  input  logic         cache_room,
  input  logic         mem_room,
  input  logic         io_room,
  output logic         cache_request,
  output logic [255:0] cache_write_data,
  output logic         mem_request,
  output logic [255:0] mem_write_data,
  output logic         io_request,
  output logic [127:0] io_write_data,
  output logic         queue_commit,
  output logic         queue_rollback,
  output logic         rx_flit_valid,
  output logic         rx_flit_good,
  output logic [1:0]   rx_flit_type,
  output logic [1:0]   rx_ack_cmd,
  output logic [9:0]   rx_ack_seq,
  output logic         rx_init_seen,
  output logic [9:0]   rx_seq,
  output logic [7:0]   rx_remote_freed_cache,
  output logic [7:0]   rx_remote_freed_mem,
  output logic [7:0]   rx_remote_freed_io,
  output logic         rx_flit_accepted
);

  logic [8:5]   flit_stage;
  logic [8:5]   cut_stage;
  logic [7:4]   write_stage;
  logic [255:0] even_message;
  logic [255:0] odd_message;
  logic         cache_message;
  logic         mem_message;
  logic         io_message;
  logic         room_fail;
  logic         fail_before;
  logic         fail_now;
  logic         allowed_hold;
  logic         flit_good;
  logic         payload_flit;

  // Follow each flit from R4 to R8
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_stage <= '0;
      cut_stage <= '0;
    end else begin
      flit_stage <= {flit_stage[7:5], decode_done};
      cut_stage <= {cut_stage[7:5], decode_cut};
    end
  end

  assign write_stage = {flit_stage[7:5], decode_done};

  // Check one write per queue per cycle
  // Each queue has one request, so this holds while the write windows of two
  // flits never overlap.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (3'(write_stage[4]) + 3'(write_stage[5]) + 3'(write_stage[6]) + 3'(write_stage[7]) <= 3'd1);
      assert (!(flit_stage[8] && cut_stage[8]));
    end
  end

  // Pick the messages ending in this beat
  // The even pair lies inside the beat, and the odd pair starts in bytes 34
  // to 63 of the beat before.
  assign even_message = corrected_beat[271:16];
  assign odd_message = {corrected_beat[15:0], corrected_tail};

  assign cache_write_data = decode_cache_even ? even_message : odd_message;
  assign mem_write_data = decode_cache_even ? odd_message : even_message;
  assign io_write_data = even_message[127:0];

  // Write speculatively while there is room
  // A queue writes a request only when it has room. Once a write finds no
  // room the flit is bad, so its later writes are dropped as well.
  assign cache_message = |(decode_cache_mask & write_stage);
  assign mem_message = |(decode_mem_mask & write_stage);
  assign io_message = |(decode_io_mask & write_stage);
  assign fail_before = room_fail & ~write_stage[4];

  assign cache_request = cache_message & ~fail_before;
  assign mem_request = mem_message & ~fail_before;
  assign io_request = io_message & ~fail_before;
  assign fail_now = (cache_message & ~cache_room) | (mem_message & ~mem_room) | (io_message & ~io_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      room_fail <= 1'b0;
    end else begin
      room_fail <= fail_before | fail_now;
    end
  end

  // Hold the flit fields for R8
  logic report_clk;

  cxl_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (write_stage[7]),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    rx_flit_type <= decode_type;
    rx_ack_cmd <= decode_ack_cmd;
    rx_ack_seq <= decode_ack_seq;
    rx_init_seen <= decode_init_seen;
    rx_seq <= decode_seq;
    rx_remote_freed_cache <= decode_freed_cache;
    rx_remote_freed_mem <= decode_freed_mem;
    rx_remote_freed_io <= decode_freed_io;
    allowed_hold <= decode_allowed;
  end

  // Decide the flit at R8
  // A cut flit wrote nothing and its R8 may fall inside the next flit's write
  // window, so it neither commits nor rolls back.
  assign flit_good = flit_stage[8] & allowed_hold & crc_good & ~room_fail;
  assign payload_flit = (rx_flit_type == FLIT_IO) | (rx_flit_type == FLIT_CACHEMEM);
  assign rx_flit_accepted = flit_good & payload_flit & (rx_seq == lc_expect_seq) & lc_payload_enable;
  assign rx_flit_valid = flit_stage[8] | cut_stage[8];
  assign rx_flit_good = flit_good;
  assign queue_commit = rx_flit_accepted;
  assign queue_rollback = flit_stage[8] & ~rx_flit_accepted;

endmodule
