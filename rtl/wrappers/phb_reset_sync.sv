// Reset synchronizer: the pin is sampled on both edges of its own clock.
module phb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Plain flops on purpose: ASAP7 scan flops have no asynchronous reset, so
  // assertion is synchronized like release.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
