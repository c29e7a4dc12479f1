/* hsb_rx_phy at typ_1p20V_25C: black-box timing view, written by phy/make_views.py */
library (hsb_rx_phy_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.20;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.20;
  }
  default_operating_conditions : typ_1p20V_25C;
  voltage_map (VDD, 1.20);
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
  cell (hsb_rx_phy) {
    area : 350000.0;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }
    pin (hdmi_clk_p) {
      direction : input;
      capacitance : 0.0;
    }
    pin (hdmi_clk_n) {
      direction : input;
      capacitance : 0.0;
    }
    bus (hdmi_d_p) {
      bus_type : bus3;
      direction : input;
      capacitance : 0.0;
    }
    bus (hdmi_d_n) {
      bus_type : bus3;
      direction : input;
      capacitance : 0.0;
    }
    pin (char_clk) {
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    pin (rx_clk) {
      direction : input;
      clock : true;
      capacitance : 0.010;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    pin (rx_enable) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    pin (rx_locked) {
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_load) {
          values ("2.1094, 2.1153, 2.1272, 2.1470, 2.1866");
        }
        cell_fall (phy_load) {
          values ("2.1094, 2.1153, 2.1272, 2.1470, 2.1866");
        }
        rise_transition (phy_load) {
          values ("0.0577, 0.0726, 0.1023, 0.1518, 0.2508");
        }
        fall_transition (phy_load) {
          values ("0.0577, 0.0726, 0.1023, 0.1518, 0.2508");
        }
      }
    }
    bus (rx_char) {
      bus_type : bus60;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_load) {
          values ("2.1094, 2.1153, 2.1272, 2.1470, 2.1866");
        }
        cell_fall (phy_load) {
          values ("2.1094, 2.1153, 2.1272, 2.1470, 2.1866");
        }
        rise_transition (phy_load) {
          values ("0.0577, 0.0726, 0.1023, 0.1518, 0.2508");
        }
        fall_transition (phy_load) {
          values ("0.0577, 0.0726, 0.1023, 0.1518, 0.2508");
        }
      }
    }
  }
}
