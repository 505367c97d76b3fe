library(block_ff) {
  type ("a") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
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
    bus("a") {
      bus_type : a;
      direction : input;
      pin("a[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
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
