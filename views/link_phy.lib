library (link_phy) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.8;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;

  type (lane_word) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  /* Word pins change from 3.5 ns to 52.0 ns after the rising edge at the clock pin. The block's constraints count
     0.0 ns to 52.0 ns from the lane clock at its registers, which lags this pin by the lane-clock insertion delay,
     at most 3.5 ns. Each word pin has a late arc and an early one. The early one carries an sdf_cond that is always true, because
     OpenSTA gives two arcs of the same pins, type and condition the delays of the first. OpenSTA also warns at every
     arc here (STA-1212, STA-1214), since the lane clocks are outputs, and builds and times the arcs all the same. */
  cell (link_phy) {
    pin (lane0_clk) {
      direction : output;
      clock : true;
    }
    pin (lane0_rst_n) {
      direction : output;
    }
    bus (lane0_data) {
      bus_type : lane_word;
      direction : output;
      timing () {
        related_pin : "lane0_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane0_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }
    pin (lane0_ctl) {
      direction : output;
      timing () {
        related_pin : "lane0_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane0_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }

    pin (lane1_clk) {
      direction : output;
      clock : true;
    }
    pin (lane1_rst_n) {
      direction : output;
    }
    bus (lane1_data) {
      bus_type : lane_word;
      direction : output;
      timing () {
        related_pin : "lane1_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane1_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }
    pin (lane1_ctl) {
      direction : output;
      timing () {
        related_pin : "lane1_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane1_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }

    pin (lane2_clk) {
      direction : output;
      clock : true;
    }
    pin (lane2_rst_n) {
      direction : output;
    }
    bus (lane2_data) {
      bus_type : lane_word;
      direction : output;
      timing () {
        related_pin : "lane2_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane2_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }
    pin (lane2_ctl) {
      direction : output;
      timing () {
        related_pin : "lane2_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane2_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }

    pin (lane3_clk) {
      direction : output;
      clock : true;
    }
    pin (lane3_rst_n) {
      direction : output;
    }
    bus (lane3_data) {
      bus_type : lane_word;
      direction : output;
      timing () {
        related_pin : "lane3_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane3_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }
    pin (lane3_ctl) {
      direction : output;
      timing () {
        related_pin : "lane3_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("52.0");
        }
        cell_fall (scalar) {
          values ("52.0");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
      timing () {
        related_pin : "lane3_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) {
          values ("3.5");
        }
        cell_fall (scalar) {
          values ("3.5");
        }
        rise_transition (scalar) {
          values ("1.0");
        }
        fall_transition (scalar) {
          values ("1.0");
        }
      }
    }
  }
}
