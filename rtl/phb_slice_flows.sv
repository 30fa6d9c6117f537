// Flow allocation: allocated and open maps, candidate for the next lookup, flows in use.
module phb_slice_flows (
  input  logic       clk,
  input  logic       rst_n,

  // CANDIDATE
  output logic       cand_valid,
  output logic [7:0] cand_flow,
  input  logic       cand_take,
  input  logic       cand_return,
  input  logic [7:0] cand_return_flow,

  // OPEN AND CLOSE
  input  logic       open_valid,
  input  logic [7:0] open_flow,
  input  logic       close_valid,
  input  logic [7:0] close_flow,
  input  logic [7:0] query_flow,
  output logic       query_open,

  output logic [8:0] flows_used
);

  logic [255:0] allocated;
  logic [255:0] opened;
  logic [255:0] take_mask;
  logic [255:0] return_mask;
  logic [255:0] open_mask;
  logic [255:0] close_mask;

  assign take_mask   = {255'd0, cand_take} << cand_flow;
  assign return_mask = {255'd0, cand_return} << cand_return_flow;
  assign open_mask   = {255'd0, open_valid} << open_flow;
  assign close_mask  = {255'd0, close_valid} << close_flow;

  // MAPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated  <= 256'd0;
      opened     <= 256'd0;
      flows_used <= 9'd0;
    end else begin
      allocated  <= (allocated | take_mask) & ~return_mask & ~close_mask;
      opened     <= (opened | open_mask) & ~close_mask;
      flows_used <= flows_used + {8'd0, cand_take} - {8'd0, cand_return} - {8'd0, close_valid};
    end
  end

  assign query_open = opened[query_flow];

  // FIND FIRST FREE FLOW
  // The search takes two stages, first the group of 16 flows and then the flow in it. No
  // flow is offered for two cycles after a take, while the map and the search catch up, so
  // the next offer always differs. Flows freed meanwhile only add to a chosen group.
  logic [255:0]     free;
  logic [15:0]      group_free;
  logic [3:0]       group;
  logic             found_group;
  logic [3:0]       chosen_group;
  logic             chosen_found;
  logic             taken;
  logic [15:0]      group_bits;
  logic [3:0]       member;

  assign free = ~allocated;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      group_free[index] = |free[16*index +: 16];
    end
  end

  always_comb begin
    group       = 4'd0;
    found_group = 1'b0;
    for (int index = 15; index >= 0; index--) begin
      if (group_free[index]) begin
        group       = 4'(index);
        found_group = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_found <= 1'b0;
      chosen_group <= 4'd0;
      taken        <= 1'b0;
    end else begin
      chosen_found <= found_group;
      chosen_group <= group;
      taken        <= cand_take;
    end
  end

  assign group_bits = free[16*chosen_group +: 16];

  always_comb begin
    member = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (group_bits[index]) begin
        member = 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_flow  <= 8'd0;
    end else begin
      cand_valid <= chosen_found & ~cand_take & ~taken;
      cand_flow  <= {chosen_group, member};
    end
  end

endmodule
