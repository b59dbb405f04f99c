/* PLL view, slow corner */
library (core_pll_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1mW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDDPLL, 0.63);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;

  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;

  type (core_pll_divider) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (core_pll) {
    area : 1600;
    dont_touch : true;
    dont_use : true;
    /* 3 mW drawn from VDDPLL, taken as static */
    cell_leakage_power : 3;

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 150;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    /* RESET and FB_DIV change only while the PLL is held in reset, so they have no arcs */
    pin (RESET) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    bus (FB_DIV) {
      bus_type : core_pll_divider;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    /* the core clock is created on this pin by the constraints */
    pin (CLK_OUT) {
      direction : output;
      clock : true;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    /* lock is asynchronous to every clock and has no arc */
    pin (LOCK) {
      direction : output;
      max_capacitance : 10;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
  }
}
