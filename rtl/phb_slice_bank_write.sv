// Data banks with their collars, bank port arbitration and the write holding register.
module phb_slice_bank_write
  import phb_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // NEW BEAT
  input  logic              write_valid,
  input  logic [2:0]        write_bank,
  input  logic [7:0]        write_row,
  input  logic [1:0]        write_slot,
  input  logic [DATA_W-1:0] write_data,

  // HELD BEAT
  output logic              hold_valid,
  output logic [2:0]        hold_bank,
  output logic [1:0]        hold_slot,

  // EGRESS READ
  input  logic              read_issue,
  input  logic [7:0]        read_cell,
  input  logic [2:0]        read_beat,
  input  logic [2:0]        read_start_bank,
  output logic [2:0]        read_bank,
  output logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata,

  // MEMORY BIST
  input  logic              bist_mode,
  input  logic              bist_clear,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_pattern,
  output logic [NUM_BANKS-1:0] bist_fail
);

  localparam int BANK_W = $clog2(NUM_BANKS);

  logic [2:0]           read_position;
  logic [7:0]           read_row;
  logic [NUM_BANKS-1:0] read_here;
  logic [NUM_BANKS-1:0] hold_here;
  logic [NUM_BANKS-1:0] write_here;
  logic                 hold_blocked;
  logic                 write_blocked;
  logic [7:0]           hold_row;
  logic [DATA_W-1:0]    hold_data;

  // READ ADDRESS
  assign read_position = read_start_bank + read_beat;
  assign read_bank     = 3'(read_position[BANK_W-1:0]);

  if (NUM_BANKS == 8) begin : g_row8
    assign read_row = read_cell;
  end else begin : g_row4
    assign read_row = {read_cell[6:0], read_position[2]};
  end

  // PORT SELECTION
  // Reads win. The held and the new beat are never for one bank, so a read blocks at most one.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_select
    assign read_here[bank]  = read_issue & (read_bank == 3'(bank));
    assign hold_here[bank]  = hold_valid & (hold_bank == 3'(bank));
    assign write_here[bank] = write_valid & (write_bank == 3'(bank));
  end

  assign hold_blocked  = |(hold_here & read_here);
  assign write_blocked = |(write_here & read_here);

  // HOLDING REGISTER
  logic hold_clk;

  phb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_blocked | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_bank  <= '0;
      hold_row   <= '0;
      hold_slot  <= '0;
    end else begin
      hold_valid <= hold_blocked | write_blocked;
      if (write_blocked) begin
        hold_bank <= write_bank;
        hold_row  <= write_row;
        hold_slot <= write_slot;
      end
    end
  end

  // BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic              func_enable;
    logic              func_write;
    logic [7:0]        func_addr;
    logic [DATA_W-1:0] func_wdata;
    logic              mem_enable;
    logic              mem_write;
    logic [7:0]        mem_addr;
    logic [DATA_W-1:0] mem_wdata;

    assign func_enable = read_here[bank] | hold_here[bank] | write_here[bank];
    assign func_write  = ~read_here[bank];
    assign func_addr   = read_here[bank] ? read_row : (hold_here[bank] ? hold_row : write_row);
    assign func_wdata  = hold_here[bank] ? hold_data : write_data;

    phb_collar_sp #(
      .ADDR_W (8),
      .DATA_W (DATA_W)
    ) u_collar (
      .clk          (clk),
      .bist_mode    (bist_mode),
      .bist_clear   (bist_clear),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_fail    (bist_fail[bank]),
      .func_enable  (func_enable),
      .func_write   (func_write),
      .func_addr    (func_addr),
      .func_wdata   (func_wdata),
      .mem_enable   (mem_enable),
      .mem_write    (mem_write),
      .mem_addr     (mem_addr),
      .mem_wdata    (mem_wdata),
      .mem_rdata    (bank_rdata[bank])
    );

    phb_sram_256x128 u_bank (
      .clk    (clk),
      .enable (mem_enable),
      .write  (mem_write),
      .addr   (mem_addr),
      .wdata  (mem_wdata),
      .rdata  (bank_rdata[bank])
    );
  end

endmodule
