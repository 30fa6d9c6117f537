// Cell allocator with the free map in flops and the next free cell found a cycle ahead.
module phb_slice_alloc #(
  parameter int NUM_CELLS = 256
) (
  input  logic       clk,
  input  logic       rst_n,

  // OFFERED CELL
  output logic       offer_valid,
  output logic [7:0] offer_cell,
  input  logic       take,

  // FREED CELLS
  input  logic       free_stream_valid,
  input  logic [7:0] free_stream_cell,
  input  logic       free_drop_valid,
  input  logic [7:0] free_drop_cell,

  output logic [8:0] cells_used
);

  localparam int GROUP_W       = 16;
  localparam int NUM_GROUPS    = NUM_CELLS / GROUP_W;
  localparam int GROUP_INDEX_W = $clog2(NUM_GROUPS);
  localparam int CELL_INDEX_W  = $clog2(NUM_CELLS);

  logic [NUM_CELLS-1:0]     free_map;
  logic                     stream_q;
  logic [7:0]               stream_cell_q;
  logic                     drop_q;
  logic [7:0]               drop_cell_q;
  logic [NUM_GROUPS-1:0]    group_any;
  logic [NUM_GROUPS-1:0]    group_first;
  logic [GROUP_INDEX_W-1:0] found_group;
  logic [GROUP_W-1:0]       group_bits;
  logic [GROUP_W-1:0]       bit_first;
  logic [3:0]               found_index;
  logic                     found;
  logic [7:0]               found_cell;
  logic                     reload;
  logic [NUM_CELLS-1:0]     set_mask;
  logic [NUM_CELLS-1:0]     clear_mask;

  // FREED CELL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_q <= 1'b0;
      drop_q   <= 1'b0;
    end else begin
      stream_q <= free_stream_valid;
      drop_q   <= free_drop_valid;
    end
    stream_cell_q <= free_stream_cell;
    drop_cell_q   <= free_drop_cell;
  end

  // FIND FIRST
  // Two levels of 16 in one-hot form, the first group with a free cell and then the first free cell
  // in it. The one-hot terms clear the map bit directly, so no decoder follows the search.
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    assign group_any[group] = |free_map[group*GROUP_W +: GROUP_W];
  end

  assign group_first[0] = group_any[0];
  for (genvar group = 1; group < NUM_GROUPS; group++) begin : g_group_first
    assign group_first[group] = group_any[group] & ~|group_any[group-1:0];
  end

  always_comb begin
    group_bits  = '0;
    found_group = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_bits  = group_bits | (free_map[group*GROUP_W +: GROUP_W] & {GROUP_W{group_first[group]}});
      found_group = found_group | (GROUP_INDEX_W'(group) & {GROUP_INDEX_W{group_first[group]}});
    end
  end

  assign bit_first[0] = group_bits[0];
  for (genvar bit_index = 1; bit_index < GROUP_W; bit_index++) begin : g_bit_first
    assign bit_first[bit_index] = group_bits[bit_index] & ~|group_bits[bit_index-1:0];
  end

  always_comb begin
    found_index = '0;
    for (int bit_index = 0; bit_index < GROUP_W; bit_index++) begin
      found_index = found_index | (4'(bit_index) & {4{bit_first[bit_index]}});
    end
  end

  assign found      = |group_any;
  assign found_cell = 8'({found_group, found_index});

  // OFFER REGISTER
  // The offered cell is cleared from the map as it is loaded, so the next search skips it.
  assign reload = found & (take | ~offer_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_cell  <= '0;
    end else if (take | ~offer_valid) begin
      offer_valid <= found;
      offer_cell  <= found_cell;
    end
  end

  // FREE MAP
  always_comb begin
    set_mask = '0;
    if (stream_q) begin
      set_mask[stream_cell_q[CELL_INDEX_W-1:0]] = 1'b1;
    end
    if (drop_q) begin
      set_mask[drop_cell_q[CELL_INDEX_W-1:0]] = 1'b1;
    end
  end

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_clear
    assign clear_mask[group*GROUP_W +: GROUP_W] = bit_first & {GROUP_W{reload & group_first[group]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~clear_mask) | set_mask;
    end
  end

  // CELLS IN USE
  // Counted from cells handed to packets, so the one held in the offer register is not in use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_used <= '0;
    end else begin
      cells_used <= cells_used + 9'(take) - 9'(stream_q) - 9'(drop_q);
    end
  end

endmodule
