// Counter crossing, link to ring
module cxl_counter_cdc #(
  parameter int WIDTH = 82
) (
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [WIDTH-1:0] link_counters,
  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_counters
);

  logic             request;
  logic [WIDTH-1:0] snapshot;
  logic             acknowledge_link;
  logic             request_ring;
  logic             acknowledge;
  logic             start;

  // Start a transfer once the last one is fully released
  assign start = ~request & ~acknowledge_link;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_link) begin
      request <= 1'b0;
    end
  end

  // Take the snapshot at the start
  // The snapshot has no reset and is not loaded in reset, so a ring capture
  // that was under way when the link reset came sees the old values whole.
  always_ff @(posedge link_clk) begin
    if (!link_rst && start) begin
      snapshot <= link_counters;
    end
  end

  cxl_sync2 u_acknowledge_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (acknowledge),
    .q   (acknowledge_link)
  );

  // Copy on a new request, acknowledge until it falls
  // The ring reset clears only the acknowledge. The copy follows the held
  // snapshot during the reset, so that a counter read in the first cycles
  // after the release is current and not 0. The request synchronizer is left
  // out of the ring reset for the same reason.
  cxl_sync2 u_request_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
      ring_counters <= request_ring ? snapshot : '0;
    end else begin
      acknowledge <= request_ring;
      if (request_ring & ~acknowledge) begin
        ring_counters <= snapshot;
      end
    end
  end

endmodule
