library(block_ff) {
  cell(block) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("d") {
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
 values("220,230");
        }
        cell_fall(template_1) {
 values("215,225");
        }
      }
    }
  }
}
