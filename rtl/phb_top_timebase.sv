// Prescaled time base for the directory stamps.
module phb_top_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] prescale,
  output logic [11:0] stamp
);

  logic [15:0] count;
  logic        tick;

  assign tick = count == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stamp <= '0;
    end else begin
      count <= tick ? prescale : count - 16'd1;
      stamp <= stamp + {11'd0, tick};
    end
  end

endmodule
