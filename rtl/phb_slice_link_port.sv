// Link memory with its collar and a port granted one cycle ahead.
module phb_slice_link_port (
  input  logic        clk,
  input  logic        rst_n,

  // INGRESS WRITES
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [7:0]  write_cell,
  input  logic [31:0] write_word,

  // JOIN REWRITES
  input  logic        rewrite_valid,
  input  logic [7:0]  rewrite_cell,
  input  logic [31:0] rewrite_word,
  output logic        rewrite_grant,

  // STREAM WALKER
  input  logic        stream_request,
  input  logic [7:0]  stream_addr,
  output logic        stream_grant,
  output logic        stream_word_valid,

  // DROP WALKER
  input  logic        drop_continue,
  input  logic        drop_request,
  input  logic [7:0]  drop_addr,
  output logic        drop_grant,
  output logic        drop_access,
  output logic        drop_follow,
  output logic        drop_word_valid,

  output logic [18:0] link_word,

  // MEMORY BIST
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  output logic        bist_fail
);

  // GRANT FOR THE NEXT CYCLE
  logic grant_write;
  logic grant_rewrite;
  logic grant_stream;
  logic grant_follow;
  logic grant_drop;

  assign grant_write   = write_valid & write_ready;
  assign grant_rewrite = ~grant_write & rewrite_valid;
  assign grant_stream  = ~grant_write & ~rewrite_valid & stream_request;
  assign grant_follow  = ~grant_write & ~rewrite_valid & ~stream_request & drop_continue;
  assign grant_drop    = ~grant_write & ~rewrite_valid & ~stream_request & ~drop_continue & drop_request;

  assign rewrite_grant = grant_rewrite;
  assign stream_grant  = grant_stream;
  assign drop_grant    = grant_drop;

  // ACCESS REGISTER
  logic        access_valid;
  logic        access_write;
  logic        access_stream;
  logic        access_drop;
  logic        access_follow;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        word_stream;
  logic        word_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      access_valid  <= 1'b0;
      access_write  <= 1'b0;
      access_stream <= 1'b0;
      access_drop   <= 1'b0;
      access_follow <= 1'b0;
      access_addr   <= 8'd0;
      word_stream   <= 1'b0;
      word_drop     <= 1'b0;
    end else begin
      write_ready   <= 1'b1;
      access_valid  <= grant_write | grant_rewrite | grant_stream | grant_drop;
      access_write  <= grant_write | grant_rewrite;
      access_stream <= grant_stream;
      access_drop   <= grant_drop;
      access_follow <= grant_follow;
      if (grant_write) begin
        access_addr <= write_cell;
      end else if (grant_rewrite) begin
        access_addr <= rewrite_cell;
      end else if (grant_stream) begin
        access_addr <= stream_addr;
      end else if (grant_drop) begin
        access_addr <= drop_addr;
      end
      word_stream   <= access_stream;
      word_drop     <= access_drop | access_follow;
    end
    if (grant_write) begin
      access_wdata <= write_word;
    end else if (grant_rewrite) begin
      access_wdata <= rewrite_word;
    end
  end

  assign drop_access       = access_drop | access_follow;
  assign drop_follow       = access_follow;
  assign stream_word_valid = word_stream;
  assign drop_word_valid   = word_drop;

  // MACRO PORT
  // A following drop walker addresses the macro straight from its own output, so this
  // mux and the collar's are the only logic in the drop-walk loop.
  logic        func_enable;
  logic [7:0]  func_addr;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] link_rdata;

  assign func_enable = access_valid | access_follow;
  assign func_addr   = access_follow ? link_rdata[7:0] : access_addr;

  phb_collar_sp #(
    .ADDR_W (8),
    .DATA_W (32)
  ) u_collar (
    .clk          (clk),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail),
    .func_enable  (func_enable),
    .func_write   (access_write),
    .func_addr    (func_addr),
    .func_wdata   (access_wdata),
    .mem_enable   (mem_enable),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (link_rdata)
  );

  phb_sram_256x32 u_memory (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (link_rdata)
  );

  assign link_word = link_rdata[18:0];

endmodule
