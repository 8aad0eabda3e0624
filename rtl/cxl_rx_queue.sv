// Receive channel queue

module cxl_rx_queue #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write_request,
  input  logic [WIDTH-1:0] write_data,
  input  logic             commit,
  input  logic             rollback,
  output logic             write_room,
  input  logic             restart,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic [7:0]       freed
);

  localparam int BANKS = WIDTH / 64;

  // Pointers carry one wrap bit above the 128-entry index
  // Each pointer that moves on a late decision has a shadow register holding
  // its value plus one. The decision then only selects between registers,
  // and synthesis cannot fold it into the carry chain of an incrementer.
  logic [7:0] spec_pointer;
  logic [7:0] spec_after;
  logic [7:0] commit_pointer;
  logic [7:0] commit_after;
  logic [6:0] write_address;
  logic       write_enable;
  logic       write_at_spec;
  logic       write_at_commit;
  logic       room_at_spec;
  logic       room_at_commit;
  logic [7:0] read_pointer;
  logic [7:0] read_after;
  logic       pop_taken;
  logic [7:0] taken_pointer;
  logic [7:0] taken_now;

  // Write at the restored pointer in a rollback cycle
  // Room counts every entry not yet taken at the port, the two held ahead of
  // it included, so the queue never holds more than 128 messages. Both
  // outcomes are prepared, and the late rollback only selects one.
  assign room_at_spec = (spec_pointer - taken_now) != 8'd128;
  assign room_at_commit = (commit_pointer - taken_now) != 8'd128;
  assign write_at_spec = write_request & room_at_spec;
  assign write_at_commit = write_request & room_at_commit;
  assign write_room = rollback ? room_at_commit : room_at_spec;
  assign write_enable = rollback ? write_at_commit : write_at_spec;
  assign write_address = rollback ? commit_pointer[6:0] : spec_pointer[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_pointer <= 8'd0;
      spec_after <= 8'd1;
      commit_pointer <= 8'd0;
      commit_after <= 8'd1;
    end else begin
      if (rollback) begin
        spec_pointer <= write_at_commit ? commit_after : commit_pointer;
        spec_after <= write_at_commit ? (commit_pointer + 8'd2) : commit_after;
      end else begin
        spec_pointer <= write_at_spec ? spec_after : spec_pointer;
        spec_after <= write_at_spec ? (spec_pointer + 8'd2) : spec_after;
      end
      commit_pointer <= commit ? spec_pointer : commit_pointer;
      commit_after <= commit ? spec_after : commit_after;
    end
  end

  // Register the write in front of the SRAMs
  logic             sram_write;
  logic [6:0]       sram_write_address;
  logic [WIDTH-1:0] sram_write_data;
  logic             write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_write <= 1'b0;
      sram_write_address <= 7'd0;
    end else begin
      sram_write <= write_enable;
      sram_write_address <= write_address;
    end
  end

  cxl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_data <= write_data;
  end

  // Read committed entries ahead of the port
  // The head and second registers hold up to two entries, so a read may be
  // issued in the cycle that the head is taken and the port sustains one
  // message per cycle.
  logic             sram_read;
  logic [WIDTH-1:0] sram_read_data;
  logic             read_in_flight;
  logic             head_valid;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             head_load;
  logic             second_load;
  logic             pop;
  logic [1:0]       buffered;
  logic             head_clk;
  logic             second_clk;

  assign pop = head_valid & port_ready;
  assign buffered = 2'(head_valid) + 2'(second_valid) + 2'(read_in_flight);
  assign sram_read = (commit_pointer != read_pointer) & ((buffered < 2'd2) | pop);

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    cxl_queue_sram u_sram (
      .clk           (clk),
      .read_enable   (sram_read),
      .read_address  (read_pointer[6:0]),
      .read_data     (sram_read_data[64*k +: 64]),
      .write_enable  (sram_write),
      .write_address (sram_write_address),
      .write_data    (sram_write_data[64*k +: 64])
    );
  end

  // Move entries into the head and second registers
  assign head_load = (~head_valid | pop) & (second_valid | read_in_flight);
  assign second_load = read_in_flight & ((head_valid & ~pop & ~second_valid) | (pop & second_valid));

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
    port_data <= second_valid ? second_data : sram_read_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 8'd0;
      read_after <= 8'd1;
      read_in_flight <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      read_pointer <= sram_read ? read_after : read_pointer;
      read_after <= sram_read ? (read_pointer + 8'd2) : read_after;
      read_in_flight <= sram_read;
      head_valid <= (head_valid & ~pop) | second_valid | read_in_flight;
      second_valid <= (head_valid & ~pop) ? (second_valid | read_in_flight) : (second_valid & read_in_flight);
    end
  end

  assign port_valid = head_valid;

  // Count freed entries
  // A transfer is counted one cycle after it happens, to keep the port's late
  // ready out of the counts. A restart loads the free entries as they stand
  // before this cycle's transfer, which is then counted in the next cycle.
  logic [7:0] free_at_spec;
  logic [7:0] free_at_commit;

  assign taken_now = taken_pointer + 8'(pop_taken);
  assign free_at_spec = 8'd128 + taken_now - spec_pointer;
  assign free_at_commit = 8'd128 + taken_now - commit_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_taken <= 1'b0;
      taken_pointer <= 8'd0;
      freed <= 8'd128;
    end else begin
      pop_taken <= pop;
      taken_pointer <= taken_now;
      if (restart) begin
        freed <= commit ? free_at_spec : free_at_commit;
      end else begin
        freed <= freed + 8'(pop_taken);
      end
    end
  end

  // Check the pointer order once a reset has been seen
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert ((commit_pointer - read_pointer) <= 8'd128);
      assert ((spec_pointer - taken_now) <= 8'd128);
      assert (spec_after == spec_pointer + 8'd1);
      assert (commit_after == commit_pointer + 8'd1);
      assert (read_after == read_pointer + 8'd1);
    end
  end

endmodule
