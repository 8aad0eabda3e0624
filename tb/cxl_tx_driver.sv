// Transmit port driver
module cxl_tx_driver #(
  parameter int CHANNEL = 0,
  parameter int WIDTH = 256
) (
  input  logic clk,
  output logic valid,
  input  logic ready,
  output logic [WIDTH-1:0] data
);
  import cxl_ll_tb_pkg::*;

  bit ready_seen;
  logic [255:0] message;
  int unsigned index;

  initial begin
    valid = 1'b0;
    data = '0;
    ready_seen = 1'b0;
  end

  // Act 250 ps after each rising edge, inside the input budget
  always @(posedge clk) begin
    #(250ps);

    // Record the transfer of the edge just passed
    if (valid && ready_seen) begin
      index = issue_message(DIR_OUT, CHANNEL);
      accept_cycle[CHANNEL][index % TRACK] = link_cycle;
      valid = 1'b0;
    end

    if (ports_quiet && ready) fail($sformatf("%s_tx_ready is 1 while the link domain is in reset", channel_name(CHANNEL)));

    // Present the next message, or noise while valid is 0
    if (!valid) begin
      if (chance(tx_valid_percent[CHANNEL])) begin
        message = message_data(DIR_OUT, CHANNEL, issued[DIR_OUT][CHANNEL], MESSAGE_MAGIC);
        data = message[WIDTH-1:0];
        valid = 1'b1;
      end else begin
        message = {4{random64()}};
        data = message[WIDTH-1:0];
      end
    end

    ready_seen = ready;
  end

endmodule
