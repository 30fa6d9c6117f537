// Reset synchronizers and the registered slice reset.
module phb_top_reset (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic       bist_hold,
  output logic       core_rst_n,
  output logic       func_rst_n,
  output logic       reg_rst_n,
  output logic       reg_core_rst_n,
  output logic [3:0] slice_rst_n
);

  // PIN SYNCHRONIZERS
  phb_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  phb_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .rst_n     (reg_rst_n)
  );

  // The core half of the register bridge follows rst_reg_n, synchronized in clk_core. It enters
  // reset within three core cycles of the pin, well before the clk_reg half changes its toggle.
  phb_reset_sync u_reg_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_reg_n),
    .rst_n     (reg_core_rst_n)
  );

  // FUNCTIONAL RESET
  assign func_rst_n = core_rst_n & ~bist_hold;

  // SLICE RESET REGISTER
  // One flop a slice, so each can be placed at its slice's pin.
  always_ff @(posedge clk_core) begin
    slice_rst_n <= {4{func_rst_n}};
  end

endmodule
