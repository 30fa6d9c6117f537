// Small FIFO with clock-gated entries, loaded early and committed late.
module phb_slice_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       load,     // write wdata into the tail entry
  input  logic                       push,     // keep the loaded entry, only with load
  input  logic                       pop,
  input  logic [WIDTH-1:0]           wdata,
  output logic [WIDTH-1:0]           rdata,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entry [DEPTH];

  // POINTERS AND COUNT
  // The tail entry may be loaded without a push, so the late push decides only the pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
    end
  end

  // ENTRY STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    phb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load & (write_pointer == POINTER_W'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= wdata;
    end

    assign entry[index] = value;
  end

  assign rdata = entry[read_pointer];

endmodule
