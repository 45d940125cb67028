/* Clock gate whose fall arc has a condition other than the kit's */
library (tiny_gate) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  cell (TINY_ICG) {
    area : 1.0;
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
      capacitance : 0.5;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
      capacitance : 0.5;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
      capacitance : 0.5;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK * (ENA + SE)";
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA)";
        cell_fall (scalar) { values ("20"); }
        fall_transition (scalar) { values ("10"); }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("20"); }
        cell_fall (scalar) { values ("20"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
