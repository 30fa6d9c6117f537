// Packet reception, from the skid buffer to the bank writes, lookups and joins.
module phb_slice_reception
  import phb_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // HEAD BEAT OF THE SKID BUFFER
  input  logic                    head_valid,
  input  logic [DATA_W-1:0]       head_data,
  input  logic                    head_last,
  input  logic [3:0]              head_bytes,
  input  logic [TAG_W-1:0]        head_tag,
  output logic                    head_pop,

  // CELL ALLOCATOR
  input  logic                    offer_valid,
  input  logic [7:0]              offer_cell,
  output logic                    take,

  // CANDIDATE FLOWS
  input  logic                    cand_valid,
  input  logic [FLOW_W-1:0]       cand_flow,
  output logic                    cand_take,
  output logic                    cand_return,
  output logic [FLOW_W-1:0]       cand_return_flow,

  // BANK WRITES
  output logic                    write_valid,
  output logic [2:0]              write_bank,
  output logic [7:0]              write_row,
  output logic [1:0]              write_slot,
  output logic [DATA_W-1:0]       write_data,
  input  logic                    hold_valid,
  input  logic [2:0]              hold_bank,
  input  logic [1:0]              hold_slot,

  // CONTEXT LOOKUP
  output logic                    ctx_lookup_valid,
  input  logic                    ctx_lookup_ready,
  output logic [LOOKUP_ID_W-1:0]  ctx_lookup_id,
  output logic [TAG_W-1:0]        ctx_lookup_tag,
  output logic [FLOW_W-1:0]       ctx_lookup_flow,
  input  logic                    resp_valid,          // registered ctx_resp_*
  input  logic [LOOKUP_ID_W-1:0]  resp_id,
  input  logic [1:0]              resp_kind,
  input  logic [FLOW_W-1:0]       resp_flow,
  input  logic [EPOCH_W-1:0]      resp_epoch,
  input  logic                    resp_behind,         // a queued verdict of the hit's flow came first

  // LINK WORDS
  output logic                    link_write_valid,
  input  logic                    link_write_ready,
  output logic [7:0]              link_write_cell,
  output logic [31:0]             link_write_word,

  // RECEPTION SLOTS
  output logic [3:0]              slot_busy,
  output logic [3:0]              slot_answered,
  output logic [3:0][TAG_W-1:0]   slot_tag,
  output logic [3:0][FLOW_W-1:0]  slot_flow,
  output logic [3:0][EPOCH_W-1:0] slot_epoch,
  output logic [3:0]              slot_armed,
  input  logic                    arm_valid,
  input  logic [3:0]              arm_mask,
  input  logic [1:0]              arm_action,
  input  logic [LENGTH_W-1:0]     arm_length,

  // JOINS
  output logic                    join_valid,
  input  logic                    join_ready,
  output logic [1:0]              join_slot,
  output logic [1:0]              join_kind,
  output logic [FLOW_W-1:0]       join_flow,
  output logic [TAG_W-1:0]        join_tag,
  output logic [EPOCH_W-1:0]      join_epoch,
  output logic [7:0]              join_first_cell,
  output logic [2:0]              join_first_bank,
  output logic [7:0]              join_last_cell,
  output logic [6:0]              join_last_bytes,
  output logic [2:0]              join_last_bank,
  output logic                    join_armed,
  output logic [1:0]              join_action,
  output logic [LENGTH_W-1:0]     join_length,
  output logic                    join_behind,
  output logic [FLOW_W-1:0]       join_spare,

  // EVENTS
  output logic                    evt_packet_mismatch,
  output logic                    evt_packet_oversize
);

  localparam int BANK_W      = $clog2(NUM_BANKS);
  localparam int MAX_CELLS   = MAX_PACKET_BYTES / 128;
  localparam int LINK_DEPTH  = 4;
  localparam int LINK_ITEM_W = 2 + 8 + 19;

  // PACKET STATE
  logic              in_packet;
  logic              discarding;                // past 9,216 bytes, beats not stored
  logic [1:0]        current_slot;
  logic [7:0]        current_cell;
  logic [2:0]        current_start;
  logic [2:0]        beat_in_cell;
  logic [6:0]        cell_count;
  logic [BANK_W-1:0] rotation;                  // bank of the next stored beat
  logic [1:0]        open_pointer;
  logic [1:0]        join_pointer;

  // BEAT DECISION
  logic              first_beat;
  logic [2:0]        beat_index;
  logic [7:0]        beat_cell;
  logic [2:0]        beat_start;
  logic [1:0]        beat_slot;
  logic              cell_full;
  logic              oversize_cut;
  logic              stored_last;
  logic              cell_done;
  logic              next_needed;
  logic              bank_free;
  logic              link_room;
  logic              opening_ok;
  logic              cell_ok;
  logic              store_ok;
  logic              store;
  logic              open;
  logic [7:0]        beat_row;
  logic [2:0]        next_start;

  // LINK QUEUE
  logic              link_push;
  logic              link_pop;
  logic [18:0]       link_word_new;
  logic [1:0]        link_head_slot;
  logic [18:0]       link_head_word;
  logic [2:0]        link_count;

  // SLOTS
  logic [3:0]              slot_replied;
  logic [3:0]              slot_ended;
  logic [3:0]              slot_linked;
  logic [3:0]              slot_spare;          // the candidate is kept for a late join
  logic [3:0][1:0]         slot_kind;
  logic [3:0][FLOW_W-1:0]  slot_candidate;
  logic [3:0][7:0]         slot_first_cell;
  logic [3:0][2:0]         slot_first_bank;
  logic [3:0][7:0]         slot_last_cell;
  logic [3:0][6:0]         slot_last_bytes;
  logic [3:0][2:0]         slot_last_bank;
  logic [3:0][1:0]         slot_action;
  logic [3:0][LENGTH_W-1:0] slot_length;
  logic                    data_done;
  logic                    joinable;
  logic                    join_accept;

  // BEAT DECISION
  assign first_beat   = ~in_packet;
  assign beat_index   = first_beat ? 3'd0 : beat_in_cell;
  assign beat_cell    = first_beat ? offer_cell : current_cell;
  assign beat_start   = first_beat ? 3'(rotation) : current_start;
  assign beat_slot    = first_beat ? open_pointer : current_slot;
  assign cell_full    = beat_index == 3'd7;
  assign oversize_cut = ~first_beat & cell_full & (cell_count == 7'(MAX_CELLS - 1)) & ~head_last;
  assign stored_last  = head_last | oversize_cut;
  assign cell_done    = cell_full | head_last;
  assign next_needed  = cell_full & ~stored_last;

  // A new beat never goes to the bank of the held beat, so one read can block at most one of them.
  assign bank_free    = ~(hold_valid & (hold_bank == 3'(rotation)));
  assign link_room    = link_count != 3'(LINK_DEPTH);
  assign opening_ok   = cand_valid & ~slot_busy[open_pointer] & ~ctx_lookup_valid;
  assign cell_ok      = offer_valid | ~(first_beat | next_needed);
  assign store_ok     = bank_free & link_room & cell_ok & (opening_ok | ~first_beat);

  assign head_pop     = head_valid & (discarding | store_ok);
  assign store        = head_valid & ~discarding & store_ok;
  assign open         = store & first_beat;
  assign take         = store & (first_beat | next_needed);
  assign cand_take    = open;
  assign next_start   = 3'(rotation + BANK_W'(1));

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      discarding    <= 1'b0;
      rotation      <= '0;
      open_pointer  <= '0;
      current_slot  <= '0;
      current_cell  <= '0;
      current_start <= '0;
      beat_in_cell  <= '0;
      cell_count    <= '0;
    end else if (store) begin
      rotation     <= rotation + BANK_W'(1);
      in_packet    <= ~head_last;
      discarding   <= oversize_cut;
      current_slot <= beat_slot;
      if (open) begin
        open_pointer <= open_pointer + 2'd1;
      end
      if (next_needed) begin
        current_cell  <= offer_cell;
        current_start <= next_start;
        beat_in_cell  <= 3'd0;
        cell_count    <= cell_count + 7'd1;
      end else begin
        current_cell  <= beat_cell;
        current_start <= beat_start;
        beat_in_cell  <= beat_index + 3'd1;
        cell_count    <= first_beat ? 7'd0 : cell_count;
      end
    end else if (head_pop && head_last) begin
      in_packet  <= 1'b0;
      discarding <= 1'b0;
    end
  end

  // ROW OF THE BEAT
  // With four banks a cell takes two rows, and the beat's rotation position picks one.
  if (NUM_BANKS == 8) begin : g_row8
    assign beat_row = beat_cell;
  end else begin : g_row4
    logic [2:0] position;

    assign position = beat_start + beat_index;
    assign beat_row = {beat_cell[6:0], position[2]};
  end

  // WRITE REGISTER
  logic write_clk;

  phb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank  <= '0;
      write_row   <= '0;
      write_slot  <= '0;
    end else begin
      write_valid <= store;
      if (store) begin
        write_bank <= 3'(rotation);
        write_row  <= beat_row;
        write_slot <= beat_slot;
      end
    end
  end

  // LINK QUEUE
  // One word for each finished cell, written through the control's link port.
  assign link_push     = store & cell_done;
  assign link_pop      = link_write_valid & link_write_ready;
  assign link_word_new = {beat_start, stored_last, beat_index, head_bytes, next_needed ? offer_cell : 8'd0};

  phb_slice_fifo #(
    .WIDTH (LINK_ITEM_W),
    .DEPTH (LINK_DEPTH)
  ) u_link_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (link_push),
    .push    (link_push),
    .pop     (link_pop),
    .wdata   ({beat_slot, beat_cell, link_word_new}),
    .rdata   ({link_head_slot, link_write_cell, link_head_word}),
    .count   (link_count)
  );

  assign link_write_valid = link_count != 3'd0;
  assign link_write_word  = {13'd0, link_head_word};

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_lookup_valid <= 1'b0;
      ctx_lookup_id    <= '0;
      ctx_lookup_tag   <= '0;
      ctx_lookup_flow  <= '0;
    end else if (open) begin
      ctx_lookup_valid <= 1'b1;
      ctx_lookup_id    <= open_pointer;
      ctx_lookup_tag   <= head_tag;
      ctx_lookup_flow  <= cand_flow;
    end else if (ctx_lookup_ready) begin
      ctx_lookup_valid <= 1'b0;
    end
  end

  // CANDIDATE RETURN
  // Any answer but new gives the candidate back, so two lookups in flight never offer one flow.
  // A hit behind a queued verdict of its flow keeps it until the join, where it can take the
  // chain that the verdict covers.
  logic resp_keep;

  assign resp_keep = resp_kind == ANSWER_HIT & resp_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_return      <= 1'b0;
      cand_return_flow <= '0;
    end else begin
      cand_return      <= resp_valid & (resp_kind != ANSWER_NEW) & ~resp_keep;
      cand_return_flow <= slot_candidate[resp_id];
    end
  end

  // SLOT CONTROL
  assign join_accept = join_valid & join_ready;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic opening;
    logic ending;
    logic answering;
    logic linking;
    logic joining;

    assign opening   = open & (open_pointer == 2'(slot));
    assign ending    = head_pop & head_last & (beat_slot == 2'(slot));
    assign answering = resp_valid & (resp_id == 2'(slot));
    assign linking   = link_pop & link_head_word[15] & (link_head_slot == 2'(slot));
    assign joining   = join_accept & (join_pointer == 2'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[slot]     <= 1'b0;
        slot_ended[slot]    <= 1'b0;
        slot_linked[slot]   <= 1'b0;
        slot_replied[slot]  <= 1'b0;
        slot_answered[slot] <= 1'b0;
        slot_spare[slot]    <= 1'b0;
        slot_armed[slot]    <= 1'b0;
      end else begin
        if (opening) begin
          slot_busy[slot] <= 1'b1;
        end else if (joining) begin
          slot_busy[slot] <= 1'b0;
        end
        if (ending) begin
          slot_ended[slot] <= 1'b1;
        end else if (opening) begin
          slot_ended[slot] <= 1'b0;
        end
        if (opening) begin
          slot_linked[slot] <= 1'b0;
        end else if (linking) begin
          slot_linked[slot] <= 1'b1;
        end
        if (opening) begin
          slot_replied[slot]  <= 1'b0;
          slot_answered[slot] <= 1'b0;
          slot_spare[slot]    <= 1'b0;
        end else if (answering) begin
          slot_replied[slot]  <= 1'b1;
          slot_answered[slot] <= resp_kind == ANSWER_NEW || resp_kind == ANSWER_HIT;
          slot_spare[slot]    <= resp_keep;
        end
        if (opening) begin
          slot_armed[slot] <= 1'b0;
        end else if (arm_valid && arm_mask[slot]) begin
          slot_armed[slot] <= 1'b1;
        end
      end
    end

    // SLOT CONTENTS
    // An unused answer code is kept as a mismatch.
    always_ff @(posedge clk) begin
      if (opening) begin
        slot_tag[slot]        <= head_tag;
        slot_candidate[slot]  <= cand_flow;
        slot_first_cell[slot] <= offer_cell;
        slot_first_bank[slot] <= 3'(rotation);
      end
      if (store && stored_last && beat_slot == 2'(slot)) begin
        slot_last_cell[slot]  <= beat_cell;
        slot_last_bytes[slot] <= {beat_index, head_bytes};
        slot_last_bank[slot]  <= beat_start;
      end
      if (answering) begin
        slot_kind[slot]  <= (resp_kind == ANSWER_NEW || resp_kind == ANSWER_HIT) ? resp_kind : ANSWER_MISMATCH;
        slot_flow[slot]  <= resp_flow;
        slot_epoch[slot] <= resp_epoch;
      end
      if (arm_valid && arm_mask[slot]) begin
        slot_action[slot] <= arm_action;
        slot_length[slot] <= arm_length;
      end
    end
  end

  // JOIN
  // A packet joins once its answer is in, its last beat is in a bank and its last link word is
  // accepted. Slots open and join in the same rotation, so joins keep arrival order.
  assign data_done = ~(write_valid & (write_slot == join_pointer)) & ~(hold_valid & (hold_slot == join_pointer));
  assign joinable  = slot_busy[join_pointer] & slot_replied[join_pointer] & slot_ended[join_pointer]
                   & slot_linked[join_pointer] & data_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid   <= 1'b0;
      join_pointer <= '0;
    end else if (join_valid) begin
      join_valid <= ~join_ready;
      if (join_ready) begin
        join_pointer <= join_pointer + 2'd1;
      end
    end else begin
      join_valid <= joinable;
    end
  end

  assign join_slot       = join_pointer;
  assign join_kind       = slot_kind[join_pointer];
  assign join_flow       = slot_flow[join_pointer];
  assign join_tag        = slot_tag[join_pointer];
  assign join_epoch      = slot_epoch[join_pointer];
  assign join_first_cell = slot_first_cell[join_pointer];
  assign join_first_bank = slot_first_bank[join_pointer];
  assign join_last_cell  = slot_last_cell[join_pointer];
  assign join_last_bytes = slot_last_bytes[join_pointer];
  assign join_last_bank  = slot_last_bank[join_pointer];
  assign join_armed      = slot_armed[join_pointer];
  assign join_action     = slot_action[join_pointer];
  assign join_length     = slot_length[join_pointer];
  assign join_behind     = slot_spare[join_pointer];
  assign join_spare      = slot_candidate[join_pointer];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_packet_mismatch <= 1'b0;
      evt_packet_oversize <= 1'b0;
    end else begin
      evt_packet_mismatch <= join_accept & (join_kind == ANSWER_MISMATCH);
      evt_packet_oversize <= store & oversize_cut;
    end
  end

endmodule
