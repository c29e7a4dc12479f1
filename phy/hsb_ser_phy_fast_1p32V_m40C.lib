/* hsb_ser_phy at fast_1p32V_m40C: black-box timing view, written by phy/make_views.py */
library (hsb_ser_phy_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0.00);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  default_max_transition : 1.0;
  lu_table_template (phy_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0050, 0.0200, 0.0500, 0.1000, 0.2000");
  }
  type (bus60) { base_type : array; data_type : bit; bit_width : 60; bit_from : 59; bit_to : 0; downto : true; }
  type (bus64) { base_type : array; data_type : bit; bit_width : 64; bit_from : 63; bit_to : 0; downto : true; }
  type (bus3) { base_type : array; data_type : bit; bit_width : 3; bit_from : 2; bit_to : 0; downto : true; }
  cell (hsb_ser_phy) {
    area : 350000.0;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }
    pin (tx_clk) {
      direction : input;
      clock : true;
      capacitance : 0.010;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    bus (tx_data) {
      bus_type : bus64;
      direction : input;
      capacitance : 0.005;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "tx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.1718");
        }
        fall_constraint (scalar) {
          values ("1.1718");
        }
      }
      timing () {
        related_pin : "tx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.0500");
        }
        fall_constraint (scalar) {
          values ("0.0500");
        }
      }
    }
    pin (tx_valid) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "tx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.1718");
        }
        fall_constraint (scalar) {
          values ("1.1718");
        }
      }
      timing () {
        related_pin : "tx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.0500");
        }
        fall_constraint (scalar) {
          values ("0.0500");
        }
      }
    }
    pin (tx_ready) {
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "tx_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_load) {
          values ("1.1192, 1.1232, 1.1313, 1.1448, 1.1718");
        }
        cell_fall (phy_load) {
          values ("1.1192, 1.1232, 1.1313, 1.1448, 1.1718");
        }
        rise_transition (phy_load) {
          values ("0.0394, 0.0495, 0.0698, 0.1035, 0.1710");
        }
        fall_transition (phy_load) {
          values ("0.0394, 0.0495, 0.0698, 0.1035, 0.1710");
        }
      }
    }
    pin (tx_enable) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    pin (link_up) {
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "tx_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_load) {
          values ("1.1192, 1.1232, 1.1313, 1.1448, 1.1718");
        }
        cell_fall (phy_load) {
          values ("1.1192, 1.1232, 1.1313, 1.1448, 1.1718");
        }
        rise_transition (phy_load) {
          values ("0.0394, 0.0495, 0.0698, 0.1035, 0.1710");
        }
        fall_transition (phy_load) {
          values ("0.0394, 0.0495, 0.0698, 0.1035, 0.1710");
        }
      }
    }
    pin (link_p) {
      direction : output;
    }
    pin (link_n) {
      direction : output;
    }
  }
}
