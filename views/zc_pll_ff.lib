/* Tekapo-ZC PLL interface timing, fast corner */

library (zc_pll_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDPLL, 0.77);
  voltage_map (VSSPLL, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  type (zc_pll_ctrl_word) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (zc_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    /* The PLL draws 3 mW from VDDPLL. The power analysis adds that figure to
       each instance, so no leakage is given here to avoid counting it twice. */
    cell_leakage_power : 0;

    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : "VDDPLL";
    }
    pg_pin (VSSPLL) {
      pg_type : primary_ground;
      voltage_name : "VSSPLL";
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 80;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    bus (ctrl) {
      bus_type : zc_pll_ctrl_word;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
    }

    /* The output clock has no arc from the reference. The constraints
       create core_clk on this pin. */
    pin (clk_out) {
      direction : output;
      clock : true;
      max_capacitance : 46;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* Lock is asynchronous and has no arc. */
    pin (lock) {
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
  }
}
