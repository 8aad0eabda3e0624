// Settings crossing, ring to link
module cxl_settings_cdc #(
  parameter int               WIDTH = 23,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic [WIDTH-1:0] ring_settings,
  input  logic             link_clk,
  input  logic             link_rst,
  output logic [WIDTH-1:0] link_settings
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge_ring;
  logic             request_link;
  logic             acknowledge;
  logic             start;

  // Start a transfer once the last one is fully released
  assign start = ~request & ~acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // Hold the data from the start to the next start
  // The held copy is not loaded in reset, so that a request that the reset cut
  // short and that is still passing the link synchronizer sees stable data.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst && start) begin
      held <= ring_settings;
    end
  end

  cxl_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // Copy on a new request, acknowledge until it falls
  cxl_sync2 u_request_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (request),
    .q   (request_link)
  );

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      acknowledge <= 1'b0;
      link_settings <= RESET_VALUE;
    end else begin
      acknowledge <= request_link;
      if (request_link & ~acknowledge) begin
        link_settings <= held;
      end
    end
  end

endmodule
