// Transmit ingress buffer
module cxl_tx_ingress #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             head_load;
  logic             second_load;
  logic             head_clk;
  logic             second_clk;
  logic [1:0]       count;
  logic [1:0]       count_next;

  assign push = in_valid & in_ready;
  assign count = {second_valid, head_valid ^ second_valid};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Track occupancy and room
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
      second_valid <= (count_next == 2'd2);
      in_ready <= (count_next != 2'd2);
    end
  end

  // Refill the head from the second entry or the port
  assign head_load = (pop & second_valid) | (push & (~head_valid | pop));
  assign second_load = push & head_valid & ~pop;

  cxl_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  cxl_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : in_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

endmodule
