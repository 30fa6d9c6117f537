// BIST collar in front of one single-port SRAM.
module phb_collar_sp #(
  parameter int ADDR_W     = 8,
  parameter int DATA_W     = 128,
  // 1: the macro input mux follows bist_mode one cycle late, from a register of its own (slices)
  parameter bit SELECT_REG = 1'b1
) (
  input  logic              clk,

  // BIST side, registered here
  input  logic              bist_mode,
  input  logic              bist_clear,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_pattern,
  output logic              bist_fail,

  // functional side, passed straight through
  input  logic              func_enable,
  input  logic              func_write,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic [DATA_W-1:0] func_wdata,

  // macro side
  output logic              mem_enable,
  output logic              mem_write,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  logic              access_valid;
  logic              access_write;
  logic [ADDR_W-1:0] access_addr;
  logic              access_pattern;
  logic              compare_valid;
  logic              compare_pattern;
  logic              mismatch;
  logic              select;

  // BIST ACCESS REGISTER
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= bist_valid & bist_mode;
    end
    access_write   <= bist_write;
    access_addr    <= bist_addr[ADDR_W-1:0];
    access_pattern <= bist_pattern;
  end

  // MACRO INPUT SELECT
  // In a slice bist_mode comes from the top's BIST controller and is registered here, so
  // that the mux select drives the macro pins from a flop beside them. It then rises one
  // cycle before the first BIST access and falls one cycle after bist_mode, a cycle before
  // the slice's functional logic leaves its held reset.
  if (SELECT_REG) begin : g_select_reg
    always_ff @(posedge clk) begin
      select <= bist_mode;
    end
  end else begin : g_select_pin
    assign select = bist_mode;
  end

  // MACRO INPUT MUX
  // The select is static while the macro is accessed, so the functional side adds only this mux.
  assign mem_enable = select ? access_valid : func_enable;
  assign mem_write  = select ? access_write : func_write;
  assign mem_addr   = select ? access_addr : func_addr;
  assign mem_wdata  = select ? {DATA_W{access_pattern}} : func_wdata;

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= access_valid & ~access_write & bist_mode;
    end
    compare_pattern <= access_pattern;
  end

  assign mismatch = mem_rdata != {DATA_W{compare_pattern}};

  // Sticky result; the functional reset does not clear it, bist_clear does.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
