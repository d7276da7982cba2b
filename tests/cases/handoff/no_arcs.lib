library (handoff_selftest) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("xcor_chip") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("spi_miso") {
      direction : output;
    }
  }
}
