/* Timing model of stsr_top cut down to its two clock pins, without the minimum period group of clk_reg */
library(stsr_top_ss) {
  time_unit : "1ps";
  capacitive_load_unit(1,ff);
  cell("stsr_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("931.02698");
        }
        fall_constraint(scalar) {
          values("931.02698");
        }
      }
    }
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 1.3334;
      timing() {
        related_pin : "clk_reg";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("96.39");
        }
        fall_constraint(scalar) {
          values("75.17");
        }
      }
    }
  }
}
