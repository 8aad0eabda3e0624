// Transmit flit arbiter
module cxl_tx_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic       flit_start,
  input  logic       init_mode,
  input  logic       replay_active,
  input  logic       window_full,
  input  logic       cache_valid,
  input  logic       mem_valid,
  input  logic       io_valid,
  input  logic [2:0] credit_nonzero,
  input  logic [2:0] weight_io,
  input  logic [2:0] weight_cachemem,
  output logic       flit_init,
  output logic       flit_replay,
  output logic       flit_new,
  output logic       flit_io,
  output logic       flit_cachemem,
  output logic       first_mem,
  output logic       prefer_io,
  output logic       prefer_mem
);

  logic       last_io;
  logic [3:0] run_length;
  logic       cache_eligible;
  logic       mem_eligible;
  logic       io_eligible;
  logic       cachemem_eligible;
  logic       last_io_next;
  logic [3:0] run_length_next;
  logic [2:0] next_weight;
  logic       choose_io;

  // Qualify each channel by message and credit
  assign cache_eligible = cache_valid & credit_nonzero[0];
  assign mem_eligible = mem_valid & credit_nonzero[1];
  assign io_eligible = io_valid & credit_nonzero[2];
  assign cachemem_eligible = cache_eligible | mem_eligible;

  // Take the preferred protocol when both can start
  assign choose_io = io_eligible & (~cachemem_eligible | prefer_io);

  // Decide the flit kind
  assign flit_new = ~init_mode & ~replay_active & ~window_full;
  assign flit_init = init_mode;
  assign flit_replay = ~init_mode & replay_active;
  assign flit_io = flit_new & choose_io;
  assign flit_cachemem = flit_new & cachemem_eligible & ~choose_io;

  // Alternate the first channel when both can start
  assign first_mem = (cache_eligible & mem_eligible) ? prefer_mem : mem_eligible;

  // Count payload flits in a row
  always_comb begin
    last_io_next = last_io;
    run_length_next = run_length;
    if (flit_start & (flit_io | flit_cachemem)) begin
      last_io_next = flit_io;
      if (flit_io != last_io) begin
        run_length_next = 4'd1;
      end else if (run_length != 4'd8) begin
        run_length_next = run_length + 4'd1;
      end
    end
  end

  // Register the protocol preference of the next flit, which keeps the previous protocol
  // for weight + 1 flits. A restart also clears the run, so cache/mem goes first and
  // CXL.cache takes the even pairs.
  assign next_weight = last_io_next ? weight_io : weight_cachemem;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_io <= 1'b0;
      run_length <= 4'd0;
      prefer_io <= 1'b0;
      prefer_mem <= 1'b0;
    end else if (init_mode) begin
      last_io <= 1'b0;
      run_length <= 4'd0;
      prefer_io <= 1'b0;
      prefer_mem <= 1'b0;
    end else begin
      last_io <= last_io_next;
      run_length <= run_length_next;
      prefer_io <= last_io_next ^ (run_length_next > {1'b0, next_weight});
      if (flit_start & flit_cachemem) begin
        prefer_mem <= ~first_mem;
      end
    end
  end

endmodule
