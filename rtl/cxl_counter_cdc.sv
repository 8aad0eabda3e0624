// Counter crossing, link to ring
//
// A four-phase handshake carries a snapshot of the link-domain STATUS bits and
// counters to the ring domain. It runs through a reset of either domain alone:
// in a link reset the snapshots hold the cleared values, and in a ring reset
// the copy goes on being refreshed. Only while both domains are in reset does
// the ring side stop, clear its copy and drop its acknowledge, which also
// brings the handshake to a known state from any start.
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
  logic             link_rst_ring;
  logic             both_reset;
  logic             acknowledge;
  logic             capture;
  logic             discard;
  logic             start;

  // Request while the acknowledge is low, release it once the acknowledge is seen
  // A new request, and its snapshot, start only after the last one's acknowledge
  // has been seen to fall, so the ring side never captures a changing snapshot.
  assign start = ~request & ~acknowledge_link;

  always_ff @(posedge link_clk) begin
    request <= ~acknowledge_link;
  end

  always_ff @(posedge link_clk) begin
    if (start) begin
      snapshot <= link_counters;
    end
  end

  // The link reset does not touch the handshake, so the snapshots go on and
  // hold the cleared values while it lasts.
  cxl_sync2 u_acknowledge_sync (
    .clk (link_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_link)
  );

  cxl_sync2 u_request_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_ring)
  );

  // The link reset as the ring domain sees it
  cxl_sync2 u_link_in_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (link_rst),
    .q   (link_rst_ring)
  );

  assign both_reset = ring_rst & link_rst_ring;

  // Copy on a new request, acknowledge until it falls, in a ring reset too
  // While both domains are in reset the copy holds the cleared values and the
  // acknowledge is 0. The first request seen after that may have been raised
  // before or during it, over a snapshot that was never loaded, so it is
  // acknowledged and not copied.
  assign capture = request_ring & ~acknowledge;

  always_ff @(posedge ring_clk) begin
    if (both_reset) begin
      acknowledge <= 1'b0;
      discard <= 1'b1;
      ring_counters <= '0;
    end else begin
      acknowledge <= request_ring;
      if (capture) begin
        discard <= 1'b0;
        if (!discard) begin
          ring_counters <= snapshot;
        end
      end
    end
  end

endmodule
