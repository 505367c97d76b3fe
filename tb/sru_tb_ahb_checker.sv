// AHB-Lite subordinate response checker
module sru_tb_ahb_checker (
  input logic hclk,
  input logic hresetn,
  input logic hsel,
  input logic [1:0] htrans,
  input logic hready,
  input logic hreadyout,
  input logic hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  logic data_phase;
  logic error_first;
  int wait_states;

  task automatic report(string message);
    $display("BENCH FAIL ahb protocol: %s (time %0t)", message, $time);
    $error("ahb protocol: %s", message);
    $finish;
  endtask

  // ahb_hreadyout is high from the moment hresetn falls
  always @(posedge hclk or negedge hresetn or posedge hreadyout or negedge hreadyout) begin
    #0.001;
    if (!hresetn && hreadyout !== 1'b1)
      report("ahb_hreadyout not high while hresetn is low");
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      // check the response of the current data phase
      if ($isunknown({hreadyout, hresp}))
        report("hreadyout or hresp unknown out of reset");
      if (!data_phase && (!hreadyout || hresp))
        report("wait state or ERROR with no transfer in its data phase");
      if (error_first && !(hresp && hreadyout))
        report("ERROR response not completed in its second cycle");
      if (hresp && hreadyout && !error_first)
        report("ERROR response without its first cycle");
      if (data_phase && !hreadyout && !hresp)
        wait_states <= wait_states + 1;
      error_first <= hresp && !hreadyout;

      // track the data phase
      if (hready)
        data_phase <= hsel && htrans[1];
    end
  end

  initial wait_states = 0;

endmodule
