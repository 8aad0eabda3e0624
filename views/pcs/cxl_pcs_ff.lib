/* CXL PCS hard macro, FF corner */
library (cxl_pcs_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;

  lu_table_template (pcs_output_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 5, 20, 40");
  }
  lu_table_template (pcs_check_template) {
    variable_1 : constrained_pin_transition;
    index_1 ("5, 320");
  }

  type (pcs_beat) {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
    downto : true;
  }

  cell (cxl_pcs) {
    area : 2400;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* Link clock from the PLL; every data pin is timed against its rising edge */
    pin (link_clk) {
      direction : output;
      clock : true;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* Reset is asynchronous inside the macro and has no check at its pin */
    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* Receive outputs change from 0 ps to 260 ps after link_clk rises (350 ps at SS) */
    pin (link_up) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
      /* Earliest change. OpenSTA keeps only the first arc, so the SDC derates u_pcs early to 0 as well */
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        min_delay_flag : true;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
    }
    bus (rx_beat) {
      bus_type : pcs_beat;
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
      /* Earliest change. OpenSTA keeps only the first arc, so the SDC derates u_pcs early to 0 as well */
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        min_delay_flag : true;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
    }
    pin (rx_valid) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
      /* Earliest change. OpenSTA keeps only the first arc, so the SDC derates u_pcs early to 0 as well */
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        min_delay_flag : true;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
    }
    pin (rx_first) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("260, 260, 260, 260");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
      /* Earliest change. OpenSTA keeps only the first arc, so the SDC derates u_pcs early to 0 as well */
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        min_delay_flag : true;
        cell_rise (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        cell_fall (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("0, 0, 0, 0");
        }
        rise_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
        fall_transition (pcs_output_template) {
          index_1 ("1, 5, 20, 40");
          values ("8, 12, 27, 49");
        }
      }
    }

    /* Transmit inputs need 250 ps setup and 30 ps hold at link_clk rising */
    bus (tx_beat) {
      bus_type : pcs_beat;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : setup_rising;
        rise_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("250, 250");
        }
        fall_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("250, 250");
        }
      }
      timing () {
        related_pin : "link_clk";
        timing_type : hold_rising;
        rise_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("30, 30");
        }
        fall_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("30, 30");
        }
      }
    }
    pin (tx_valid) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : setup_rising;
        rise_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("250, 250");
        }
        fall_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("250, 250");
        }
      }
      timing () {
        related_pin : "link_clk";
        timing_type : hold_rising;
        rise_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("30, 30");
        }
        fall_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("30, 30");
        }
      }
    }
    pin (tx_first) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "link_clk";
        timing_type : setup_rising;
        rise_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("250, 250");
        }
        fall_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("250, 250");
        }
      }
      timing () {
        related_pin : "link_clk";
        timing_type : hold_rising;
        rise_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("30, 30");
        }
        fall_constraint (pcs_check_template) {
          index_1 ("5, 320");
          values ("30, 30");
        }
      }
    }
  }
}
