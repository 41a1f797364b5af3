/* Bond pad of the pad ring: a metal shape with one pin and no logic, for timing views that
   need every instance of the layout to have a cell. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;

  cell (bondpad_70x70) {
    area : 4900;
    dont_touch : true;
    dont_use : true;
    pad_cell : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
