// Write path codes

package sru_pkg;

  // operand select in the operand tag
  localparam logic [1:0] FORWARD_READ     = 2'd0;
  localparam logic [1:0] FORWARD_WRITE    = 2'd1;
  localparam logic [1:0] FORWARD_HISTORY1 = 2'd2;
  localparam logic [1:0] FORWARD_HISTORY2 = 2'd3;

endpackage
