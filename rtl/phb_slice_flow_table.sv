// Flow table: two 128-flow register-file halves read and written through one stage.
module phb_slice_flow_table (
  input  logic        clk,
  input  logic        rst_n,

  // READ, ONE CYCLE AHEAD OF THE WORD
  input  logic        read,
  input  logic [7:0]  read_flow,
  output logic [63:0] word,

  // WRITE IN THE CYCLE OF THE WORD
  input  logic        write,
  input  logic [7:0]  write_flow,
  input  logic [63:0] write_word,

  // MEMORY BIST
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  output logic [1:0]  bist_fail
);

  logic             word_half;
  logic             bypass_hit;
  logic [63:0]      bypass_word;
  logic [1:0][63:0] half_rdata;

  // SAME-FLOW BYPASS
  // A read in the edge that writes its row returns the old word, so the word written at
  // that edge is forwarded instead. The match is registered with the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else begin
      bypass_hit <= read & write & read_flow == write_flow;
    end
    if (read) begin
      word_half <= read_flow[7];
    end
    if (write) begin
      bypass_word <= write_word;
    end
  end

  assign word = bypass_hit ? bypass_word : half_rdata[word_half];

  // HALVES, SELECTED BY FLOW BIT 7
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        func_read;
    logic        func_write;
    logic        mem_read;
    logic [6:0]  mem_raddr;
    logic        mem_write;
    logic [6:0]  mem_waddr;
    logic [63:0] mem_wdata;

    assign func_read  = read & read_flow[7] == half[0];
    assign func_write = write & write_flow[7] == half[0];

    phb_collar_rf #(
      .DATA_W (64)
    ) u_collar (
      .clk          (clk),
      .bist_mode    (bist_mode),
      .bist_clear   (bist_clear),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_fail    (bist_fail[half]),
      .func_read    (func_read),
      .func_raddr   (read_flow[6:0]),
      .func_write   (func_write),
      .func_waddr   (write_flow[6:0]),
      .func_wdata   (write_word),
      .mem_read     (mem_read),
      .mem_raddr    (mem_raddr),
      .mem_write    (mem_write),
      .mem_waddr    (mem_waddr),
      .mem_wdata    (mem_wdata),
      .mem_rdata    (half_rdata[half])
    );

    phb_rf_128x64 u_macro (
      .clk   (clk),
      .read  (mem_read),
      .raddr (mem_raddr),
      .rdata (half_rdata[half]),
      .write (mem_write),
      .waddr (mem_waddr),
      .wdata (mem_wdata)
    );
  end

endmodule
