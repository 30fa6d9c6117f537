// Queue of jobs waiting for a walker.
module phb_slice_ctl_run_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  output logic [$clog2(DEPTH):0]      level_next,    // entries after this cycle
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  assign level_next = count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= level_next;
    end
  end

  assign head_valid = count != '0;

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                 enable;
    logic                 gated_clk;
    logic [WIDTH-1:0]     entry;
    logic [POINTER_W-1:0] offset;

    assign enable = push & write_pointer == POINTER_W'(index) | ~rst_n;

    phb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= push_data;
    end

    assign entries[index]     = entry;
    assign offset             = POINTER_W'(index) - read_pointer;
    assign entry_valid[index] = (POINTER_W + 1)'(offset) < count;
  end

  assign head_data = entries[read_pointer];

endmodule
