// Two-port register file model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write the masked bits
  // An unknown enable or address spoils the whole array, as a real macro
  // would leave it undefined.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read one cycle after the address
  // A read and a write of one address in one cycle return the old data. The
  // output is unknown after a cycle without a read, so that no design relies
  // on it holding.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
