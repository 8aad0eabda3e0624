// Looped-back PCS for the four-state check
`timescale 1ns/1ps
module cxl_pcs #(
  parameter int LOOP_CYCLES = 8,
  parameter int TRAINING_CYCLES = 20
) (
  output logic         link_clk,
  input  logic         rst_n,
  output logic         link_up,
  output logic [511:0] rx_beat,
  output logic         rx_valid,
  output logic         rx_first,
  input  logic [511:0] tx_beat,
  input  logic         tx_valid,
  input  logic         tx_first
);

  logic [513:0] loop [LOOP_CYCLES];
  logic [513:0] beat;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;
  int unsigned training = 0;
  int unsigned delay;
  bit link_up_next = 1'b0;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic [511:0] noise();
    return {8{random64()}};
  endfunction

  // Take the transmit pins 1 ps ahead of the rising edge, as the PCS does
  // A beat whose valid is not 1 goes back as an idle cycle with known data, so
  // that only an unknown valid beat carries an X to the receive pins.
  task automatic sample_tx();
    for (int i = LOOP_CYCLES - 1; i > 0; i--) loop[i] = loop[i - 1];
    if (rst_n === 1'b1 && link_up && tx_valid === 1'b1) loop[0] = {1'b1, tx_first, tx_beat};
    else if (rst_n === 1'b1 && link_up && tx_valid !== 1'b0) loop[0] = {1'bx, 1'bx, tx_beat};
    else loop[0] = {2'b00, noise()};
  endtask

  // Train the link while out of reset
  task automatic update_link_up();
    if (rst_n !== 1'b1) begin
      training = 0;
      link_up_next = 1'b0;
    end else if (training < TRAINING_CYCLES) begin
      training++;
    end else begin
      link_up_next = 1'b1;
    end
  endtask

  // Link clock at 1 ns from time 0, receive outputs 0 to 350 ps after the rising edge
  initial begin
    link_clk = 1'b0;
    link_up = 1'b0;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_beat = '0;
    for (int i = 0; i < LOOP_CYCLES; i++) loop[i] = {2'b00, 512'd0};
    #0.5;
    forever begin
      link_clk = 1'b1;
      update_link_up();
      beat = loop[LOOP_CYCLES - 1];
      delay = (random64() % 4 == 0) ? 0 : 1 + random64() % 350;
      if (delay > 0) begin
        rx_valid = random64() % 2 == 1;
        rx_first = random64() % 2 == 1;
        rx_beat = noise();
        #(delay * 0.001);
      end
      link_up = link_up_next;
      rx_valid = link_up & beat[513];
      rx_first = link_up & beat[512];
      rx_beat = beat[513] === 1'b0 ? noise() : beat[511:0];
      #(0.5 - delay * 0.001);
      link_clk = 1'b0;
      #0.499;
      sample_tx();
      #0.001;
    end
  end

endmodule
