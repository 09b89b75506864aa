library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  default_cell_leakage_power : 0.0;

  /* the kit models the bond pad as a bare node, so the pin adds no load */
  cell (bondpad_70x70) {
    area : 4900.0;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 0.0;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
