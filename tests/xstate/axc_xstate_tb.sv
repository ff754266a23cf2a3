// Four-state check that no control output of axc is unknown after reset.
`timescale 1ns/1ps
module axc_xstate_tb;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic smp_valid = 0;
  logic smp_frame = 0;
  logic [47:0] smp_data = '0;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic fb_valid;
  logic [15:0] fb_decision;
  logic [47:0] fb_error;
  logic dm_valid;
  logic dm_frame;
  logic [47:0] dm_soft;
  logic [15:0] dm_decision;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0] scan_out;

  always #0.4445 clk = !clk;
  always #2 ring_clk = !ring_clk;

  axc dut (.*);

  integer cycle;
  integer unknown = 0;

  // RESET, THEN WATCH
  initial begin
    repeat (20) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (12) @(posedge ring_clk);
    for (cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if ((^{fb_valid, dm_valid, dm_frame, ring_out_valid}) === 1'bx) begin
        unknown++;
        if (unknown < 5)
          $display("unknown control output at %0t: fb_valid %b dm_valid %b dm_frame %b ring_out_valid %b",
                   $time, fb_valid, dm_valid, dm_frame, ring_out_valid);
      end
    end
    if (unknown == 0)
      $display("XSTATE PASS");
    else
      $display("XSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
