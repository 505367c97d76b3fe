library(block_tt) {
  cell(block) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("e") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("300,310");
        }
        cell_fall(template_1) {
 values("295,305");
        }
      }
    }
  }
}
