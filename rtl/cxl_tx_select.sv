// Transmit select and header merge
module cxl_tx_select
  import cxl_ll_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] t1_beat,
  input  logic         t1_valid,
  input  logic         t1_first,
  input  logic         t1_last,
  input  logic [1:0]   t1_index,
  input  logic         t1_init,
  input  logic         t1_replay,
  input  logic         read_bank0,
  input  logic         read_bank1,
  input  logic [511:0] bank0_data,
  input  logic [511:0] bank1_data,
  input  logic         init_seen,
  input  logic [1:0]   ack_cmd,
  input  logic [9:0]   ack_seq,
  input  logic [7:0]   freed_cache,
  input  logic [7:0]   freed_mem,
  input  logic [7:0]   freed_io,
  output logic         header_taken,
  output logic [1:0]   header_cmd,
  output logic [511:0] t2_beat,
  output logic         t2_valid,
  output logic         t2_first,
  output logic         t2_last,
  output logic [1:0]   t2_index
);

  localparam int FREED_BIT = 8 * (CONTROL_BYTE - 192) + 38;

  logic [511:0] source_beat;
  logic [13:0]  header_fields;
  logic [511:0] merged_beat;

  // Pick the new beat or the replayed one
  assign source_beat = ({512{~t1_replay}} & t1_beat)
                     | ({512{read_bank0}} & bank0_data)
                     | ({512{read_bank1}} & bank1_data);

  // Merge the ack field, the seen bit and the freed counts
  assign header_cmd = t1_init ? ACK_NONE : ack_cmd;
  assign header_fields = {1'b0, t1_init & init_seen, ack_seq, header_cmd};
  assign header_taken = t1_valid & t1_first;

  always_comb begin
    merged_beat = source_beat;
    if (t1_first) begin
      merged_beat[15:2] = header_fields;
    end
    if (t1_last) begin
      merged_beat[FREED_BIT +: 24] = {freed_io, freed_mem, freed_cache};
    end
  end

  always_ff @(posedge clk) begin
    t2_beat <= merged_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t2_first <= 1'b0;
      t2_last <= 1'b0;
      t2_index <= 2'd0;
    end else begin
      t2_valid <= t1_valid;
      t2_first <= t1_first;
      t2_last <= t1_last;
      t2_index <= t1_index;
    end
  end

endmodule
