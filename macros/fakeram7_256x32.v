// Behavioural model of the fakeram7_256x32 macro: single port, registered read, read-before-write.
module fakeram7_256x32 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [31:0]   wd_in,
  output reg  [31:0]   rd_out
);

  reg [31:0] mem [0:255];

  // The output keeps its last value while ce_in is low, and a write returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
