/* written by the project from the sensor figures of the requirements */
library (fbc_sensor_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDD_SENSOR, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  type (value_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (fbc_sensor) {
    area : 432;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 1500000000;
    leakage_power () {
      value : 1500000000;
      related_pg_pin : VDD_SENSOR;
    }
    pg_pin (VDD_SENSOR) {
      pg_type : primary_power;
      voltage_name : "VDD_SENSOR";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("300"); }
        fall_constraint (scalar) { values ("300"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("300"); }
        fall_constraint (scalar) { values ("300"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
    }
    pin (channel) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("300"); }
        fall_constraint (scalar) { values ("300"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      /* the earliest and the latest output time, each arc on half the states of enable, because the timer merges arcs without a condition */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "enable";
        cell_rise (scalar) { values ("200"); }
        cell_fall (scalar) { values ("200"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!enable";
        cell_rise (scalar) { values ("1600"); }
        cell_fall (scalar) { values ("1600"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    bus (value) {
      bus_type : value_bus;
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      /* the earliest and the latest output time, each arc on half the states of enable, because the timer merges arcs without a condition */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "enable";
        cell_rise (scalar) { values ("200"); }
        cell_fall (scalar) { values ("200"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!enable";
        cell_rise (scalar) { values ("1600"); }
        cell_fall (scalar) { values ("1600"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
  }
}
