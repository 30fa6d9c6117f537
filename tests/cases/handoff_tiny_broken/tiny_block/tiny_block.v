module tiny_stage (clk,
    d,
    q);
 input clk;
 input [3:0] d;
 output [3:0] q;

endmodule

module tiny_block (clk,
    data_in,
    data_out,
    rst_n,
    valid);
 input clk;
 input [3:0] data_in;
 output [2:0] data_out;
 input rst_n;
 output valid;

 tiny_stage u_stage (.clk(clk),
    .d(data_in),
    .q(data_out));
 BUFx2_ASAP7_75t_L output1 (.A(rst_n),
    .Y(valid));
endmodule
