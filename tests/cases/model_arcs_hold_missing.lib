library (asrc_case) {
  cell (asrc) {
    pin (pll48_clk) {
      direction : input;
      clock : true;
    }
    pin (mod_ready) {
      direction : input;
      timing () {
        related_pin : "pll48_clk";
        timing_type : setup_rising;
      }
    }
    pin (mod_valid) {
      direction : output;
      timing () {
        related_pin : "pll48_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
      }
    }
  }
}
