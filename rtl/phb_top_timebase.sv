// Prescaled time base for the directory stamps.
module phb_top_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] prescale,
  output logic [11:0] stamp
);

  logic [15:0] count;
  logic        tick;

  // The count runs up to PRESCALE rather than down from it, so a new value applies at once
  // and a large value written earlier is never left to run out.
  assign tick = count >= prescale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stamp <= '0;
    end else begin
      count <= tick ? 16'd0 : count + 16'd1;
      stamp <= stamp + {11'd0, tick};
    end
  end

endmodule
