// Behavioral PCS
module cxl_pcs (
  output logic link_clk,
  input  logic rst_n,
  output logic link_up,
  output logic [511:0] rx_beat,
  output logic rx_valid,
  output logic rx_first,
  input  logic [511:0] tx_beat,
  input  logic tx_valid,
  input  logic tx_first
);
  import cxl_ll_tb_pkg::*;

  int unsigned training;
  int unsigned high_time;
  int unsigned delay;
  pin_beat_t next_beat;
  bit have_beat;
  bit link_up_next;

  // Advance the training counter
  task automatic update_link_up();
    pcs_rst_n = rst_n;
    if (!rst_n || !link_up_allowed) begin
      training = 0;
      link_up_next = 1'b0;
    end else if (training < link_up_delay) begin
      training++;
    end else begin
      if (!link_up_next) link_up_rise_cycle = link_cycle;
      link_up_next = 1'b1;
    end
  endtask

  // Take the beat stamped for this cycle; beats that meet a link that is down are lost
  task automatic select_beat();
    have_beat = 1'b0;
    while (rx_beats.size() > 0 && rx_beats[0].cycle < link_cycle) begin
      void'(rx_beats.pop_front());
      if (link_up_next) rx_late_beats++;
    end
    if (rx_beats.size() > 0 && rx_beats[0].cycle == link_cycle) begin
      next_beat = rx_beats.pop_front();
      have_beat = link_up_next && next_beat.valid;
    end
  endtask

  task automatic drive_noise();
    rx_valid = random64() % 2 == 1;
    rx_first = random64() % 2 == 1;
    rx_beat = {8{random64()}};
  endtask

  task automatic drive_beat();
    rx_valid = have_beat;
    rx_first = have_beat && next_beat.first;
    rx_beat = have_beat ? next_beat.data : {8{random64()}};
  endtask

  // Sample the transmit pins just ahead of the rising edge
  task automatic sample_tx();
    pin_beat_t sample;
    if (rst_n && link_up) begin
      sample.data = tx_beat;
      sample.valid = tx_valid;
      sample.first = tx_first;
      sample.cycle = link_cycle + 1;
      tx_beats.push_back(sample);
    end
  endtask

  // Clock, receive outputs 0 to 350 ps after the rising edge
  initial begin
    int unsigned value;
    if ($value$plusargs("link_period_ps=%d", value)) link_period_ps = value;
    link_clk = 1'b0;
    link_up = 1'b0;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_beat = '0;
    training = 0;
    link_up_next = 1'b0;
    #(link_period_ps * 1ps / 2);
    forever begin
      high_time = link_period_ps / 2;
      link_cycle++;
      link_clk = 1'b1;
      pcs_clock = 1'b1;
      update_link_up();
      select_beat();
      delay = (random_below(4) == 0) ? 0 : 1 + random_below(350);
      if (delay > high_time - 50) delay = high_time - 50;
      if (delay == 0) begin
        rx_zero_delay_beats++;
      end else begin
        drive_noise();
        #(delay * 1ps);
      end
      link_up = link_up_next;
      drive_beat();
      #((high_time - delay) * 1ps);
      link_clk = 1'b0;
      pcs_clock = 1'b0;
      #((link_period_ps - high_time - 1) * 1ps);
      sample_tx();
      #(1ps);
    end
  end

endmodule
