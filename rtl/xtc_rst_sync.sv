// Reset synchronizer with scan bypass

module xtc_rst_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  logic stage1;
  logic stage2;

  // Sample both edges of the reset. The flops have no clear of their own, so
  // the assertion is delayed too and every clear pin fed from here changes
  // only just after a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Drive the clears straight from the port in test
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
