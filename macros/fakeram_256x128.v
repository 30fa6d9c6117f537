// Behavioural model of the fakeram_256x128 macro: single port, registered read, read-before-write.
`include "macros/phb_sram_fault.svh"
module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]   wd_in,
  output reg  [127:0]   rd_out
);

  reg [127:0] mem [0:255];
  reg        disturbed;      // victim cell disturbed by its aggressor
  integer    age;            // cycles since the victim row was written

  // The output keeps its last value while ce_in is low, and a write returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= 128'(phb_sram_fault::sense(phb_sram_fault::DATA_BANK, addr_in, 128'(mem[addr_in]), disturbed, age));
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // FAULT STATE
  always @(posedge clk) begin
    age <= age + 1;
    if (ce_in && we_in) begin
      if (phb_sram_fault::rewrites(phb_sram_fault::DATA_BANK, addr_in)) begin
        disturbed <= 1'b0;
        age       <= 0;
      end else if (phb_sram_fault::disturbs(phb_sram_fault::DATA_BANK, addr_in, 128'(mem[addr_in]), 128'(wd_in))) begin
        disturbed <= 1'b1;
      end
    end
  end

endmodule
