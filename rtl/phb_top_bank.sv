// One context-directory bank: 256x32 SRAM behind its BIST collar.
module phb_top_bank (
  input  logic        clk,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  output logic        bist_fail,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;

  // The top's own collars take bist_mode from the controller beside them unregistered, so
  // that their select falls in the cycle the top's functional logic leaves its held reset.
  phb_collar_sp #(
    .ADDR_W     (8),
    .DATA_W     (32),
    .SELECT_REG (1'b0)
  ) u_collar (
    .clk          (clk),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail),
    .func_enable  (enable),
    .func_write   (write),
    .func_addr    (addr),
    .func_wdata   (wdata),
    .mem_enable   (mem_enable),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (rdata)
  );

  phb_sram_256x32 u_sram (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (rdata)
  );

endmodule
