// Issue hazard check

module sru_hazard
  import sru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       head_reduce,
  input  logic       head_buffer,
  input  logic [7:0] head_beat,
  input  logic       issue,
  input  logic       load,
  input  logic       load_buffer,
  input  logic [7:0] load_beat,
  output logic       hazard_wait,
  output logic [1:0] forward
);

  localparam int DEPTH = 6;

  // issue history, entry i issued i + 1 cycles before the head
  logic [DEPTH-1:0] history_valid;
  logic [DEPTH-1:0] history_buffer;
  logic [7:0]       history_beat [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    history_buffer  <= {history_buffer[DEPTH-2:0], head_buffer};
    history_beat[0] <= head_beat;
    for (int i = 1; i < DEPTH; i++) begin
      history_beat[i] <= history_beat[i-1];
    end
  end

  // compare the key entering the head with the history of the next cycle
  // The comparison is registered with the head, so only the priority pick is
  // left in the issue decision. While the head holds nothing issues, and the
  // matches age with the history.
  logic [DEPTH-1:0] match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else if (load) begin
      match[0] <= issue && head_buffer == load_buffer && head_beat == load_beat;
      for (int i = 1; i < DEPTH; i++) begin
        match[i] <= history_valid[i-1] && history_buffer[i-1] == load_buffer && history_beat[i-1] == load_beat;
      end
    end else begin
      match <= {match[DEPTH-2:0], 1'b0};
    end
  end

  // pick from the youngest match
  // A reduce waits at gaps 1 to 3 so that the earlier sum has reached the
  // write register before the reduce reaches its operand select.
  always_comb begin
    hazard_wait = 1'b0;
    forward     = FORWARD_READ;
    if (head_reduce) begin
      if (|match[2:0]) begin
        hazard_wait = 1'b1;
      end else if (match[3]) begin
        forward = FORWARD_WRITE;
      end else if (match[4]) begin
        forward = FORWARD_HISTORY1;
      end else if (match[5]) begin
        forward = FORWARD_HISTORY2;
      end
    end
  end

endmodule
