// Drop walker: frees a run of cells through their link words, one a cycle.
module phb_slice_drop_walker (
  input  logic       clk,
  input  logic       rst_n,

  // JOB
  input  logic       start,
  input  logic [7:0] start_first,
  input  logic [7:0] start_cut,
  input  logic       start_count,      // count each packet freed as a drop
  input  logic       start_hold,       // the job holds start_flow
  input  logic [7:0] start_flow,
  output logic       active,
  output logic       finishing,
  output logic       hold,
  output logic [7:0] flow,

  // LINK PORT
  output logic       link_continue,
  output logic       link_request,
  output logic [7:0] link_addr,
  input  logic       link_grant,
  input  logic       link_access,
  input  logic       link_follow,
  input  logic       link_word_valid,
  input  logic [7:0] link_next,
  input  logic       link_last,

  // FREED CELLS
  output logic       free_valid,
  output logic [7:0] free_cell,
  output logic       evt_packet_drop
);

  logic [7:0] cut;
  logic       count;
  logic       read_pending;     // a registered read of read_cell is wanted
  logic [7:0] read_cell;
  logic       word_is_cut;      // the word returned this cycle is the cut's
  logic [7:0] word_cell;
  logic       free_cut;         // free the cut without reading it

  // ACCESS THIS CYCLE
  // A registered read never addresses the cut, so only a following read can reach it.
  // That read is not used: the cut is freed as its word returns.
  logic       next_is_cut;
  logic [7:0] access_cell;
  logic       access_is_cut;
  logic       hold_next;

  assign next_is_cut   = link_next == cut;
  assign access_cell   = link_follow ? link_next : read_cell;
  assign access_is_cut = link_follow & next_is_cut;
  assign link_continue = link_access & ~access_is_cut;
  assign link_request  = read_pending;
  assign link_addr     = read_cell;

  // WORD RETURNED
  // A word that returns while the port has gone to another user leaves its next cell in
  // read_cell for a registered read.
  assign finishing = link_word_valid & word_is_cut | free_cut;
  assign hold_next = link_word_valid & ~word_is_cut & ~link_follow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      hold         <= 1'b0;
      read_pending <= 1'b0;
      free_cut     <= 1'b0;
      word_is_cut  <= 1'b0;
    end else begin
      if (start) begin
        active       <= 1'b1;
        hold         <= start_hold;
        read_pending <= start_first != start_cut;
        free_cut     <= start_first == start_cut;
      end else begin
        if (finishing) begin
          active <= 1'b0;
          hold   <= 1'b0;
        end
        if (link_grant) begin
          read_pending <= 1'b0;
        end
        free_cut <= 1'b0;
        if (hold_next) begin
          read_pending <= ~next_is_cut;
          free_cut     <= next_is_cut;
        end
      end
      if (link_access) begin
        word_is_cut <= access_is_cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cut       <= start_cut;
      count     <= start_count;
      flow      <= start_flow;
      read_cell <= start_first;
    end else if (hold_next) begin
      read_cell <= link_next;
    end
    if (link_access) begin
      word_cell <= access_cell;
    end
  end

  // FREE AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid      <= 1'b0;
      evt_packet_drop <= 1'b0;
    end else begin
      free_valid      <= link_word_valid | free_cut;
      evt_packet_drop <= count & (free_cut | link_word_valid & (word_is_cut | link_last));
    end
    free_cell <= free_cut ? cut : word_cell;
  end

endmodule
