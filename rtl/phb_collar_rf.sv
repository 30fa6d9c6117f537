// BIST collar in front of one two-port 128-row register file.
module phb_collar_rf #(
  parameter int DATA_W = 64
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
  input  logic              func_read,
  input  logic [6:0]        func_raddr,
  input  logic              func_write,
  input  logic [6:0]        func_waddr,
  input  logic [DATA_W-1:0] func_wdata,

  // macro side
  output logic              mem_read,
  output logic [6:0]        mem_raddr,
  output logic              mem_write,
  output logic [6:0]        mem_waddr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  logic       access_read;
  logic       access_write;
  logic [6:0] access_row;
  logic       access_pattern;
  logic       compare_valid;
  logic       compare_pattern;
  logic       mismatch;
  logic       select;

  // BIST ACCESS REGISTER
  // Rows with bit 7 set do not exist in a 128-row macro and are skipped.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read  <= bist_valid & bist_mode & ~bist_write & ~bist_addr[7];
      access_write <= bist_valid & bist_mode & bist_write & ~bist_addr[7];
    end
    access_row     <= bist_addr[6:0];
    access_pattern <= bist_pattern;
  end

  // MACRO INPUT SELECT
  // bist_mode comes from the top's BIST controller and is registered here, so that the mux
  // select drives the macro pins from a flop beside them. It rises one cycle before the first
  // BIST access and falls one cycle after bist_mode, a cycle before the slice's functional
  // logic leaves its held reset.
  always_ff @(posedge clk) begin
    select <= bist_mode;
  end

  // MACRO INPUT MUX
  assign mem_read  = select ? access_read : func_read;
  assign mem_raddr = select ? access_row : func_raddr;
  assign mem_write = select ? access_write : func_write;
  assign mem_waddr = select ? access_row : func_waddr;
  assign mem_wdata = select ? {DATA_W{access_pattern}} : func_wdata;

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= access_read & bist_mode;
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
