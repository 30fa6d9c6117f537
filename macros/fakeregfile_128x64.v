// Behavioural model of the fakeregfile_128x64 macro: one read port, one masked write port.
`include "macros/phb_sram_fault.svh"
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg        disturbed;      // victim cell disturbed by its aggressor
  integer    age;            // cycles since the victim row was written

  // A read of the row being written in the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= 64'(phb_sram_fault::sense(phb_sram_fault::FLOW_TABLE, raddr_in, 128'(mem[raddr_in]), disturbed, age));
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // FAULT STATE
  always @(posedge wclk) begin
    age <= age + 1;
    if (wen_in) begin
      if (phb_sram_fault::rewrites(phb_sram_fault::FLOW_TABLE, waddr_in)) begin
        disturbed <= 1'b0;
        age       <= 0;
      end else if (phb_sram_fault::disturbs(phb_sram_fault::FLOW_TABLE, waddr_in, 128'(mem[waddr_in]),
                                            128'((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)))) begin
        disturbed <= 1'b1;
      end
    end
  end

endmodule
