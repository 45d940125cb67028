/* Tiny hand-off block, FF */
library (tiny_block_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  cell ("tiny_block") {
    area : 2.3328;
    pin ("a") {
      direction : input;
      capacitance : 0.6;
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin ("y") {
      direction : output;
    }
  }
}
