// Verdict FIFO of 16 entries with a registered head, which is the input when the FIFO is empty.
module phb_slice_verdict_fifo
  import phb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DISPATCHED VERDICTS
  input  logic        vd_valid,
  input  logic [9:0]  vd_tag,
  input  logic [7:0]  vd_flow,
  input  logic [7:0]  vd_epoch,
  input  logic [1:0]  vd_action,
  input  logic [13:0] vd_length,
  output logic        vd_credit,

  // LOOKUP ANSWERS
  input  logic        answer_valid,
  input  logic        answer_new,      // a new context opens on the answer's flow
  input  logic        answer_hit,
  input  logic [1:0]  answer_slot,
  input  logic [7:0]  answer_flow,
  output logic        answer_behind,   // a queued verdict of the hit's flow was served before it

  // LATE JOINS
  input  logic        late_join,       // a packet answered behind queued verdicts joins its chain
  input  logic [1:0]  late_slot,
  input  logic        late_filled,     // the flow's chain holds packets
  input  logic [7:0]  late_row,        // spare flow row that takes the chain
  output logic        late_detach,     // the chain goes to late_row

  // HEAD
  output logic        head_valid,
  output logic [9:0]  head_tag,
  output logic [7:0]  head_flow,
  output logic [7:0]  head_epoch,
  output logic [1:0]  head_action,
  output logic [13:0] head_length,
  output logic        head_stale,
  output logic [3:0]  head_late,       // slots answered after the head arrived, on its flow
  output logic        head_cut,        // packets joined after the head arrived are not its own
  output logic        head_detach,     // the head's chain is in head_row
  output logic [7:0]  head_row,
  input  logic        take
);

  localparam int DEPTH    = 15;        // behind the head register, 16 entries in all
  localparam int ENTRY_W  = 42;
  localparam int FLOW_LSB = 24;        // above epoch, action and length

  // A truncate of length 0 frees the packet as a drop does, so it is queued as one.
  logic [1:0]         action;
  logic [ENTRY_W-1:0] entry_in;

  assign action   = vd_action == ACTION_TRUNCATE && vd_length == 14'd0 ? ACTION_DROP : vd_action;
  assign entry_in = {vd_tag, vd_flow, vd_epoch, action, vd_length};

  // POINTERS
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] count;

  // HEAD REGISTER
  // A verdict arriving behind a full head always goes to the store, so the late take
  // steers only the head register. The head is refilled from the store a cycle after it
  // leaves if the store held nothing then, and not in the cycle of a late join, which
  // marks entries where they stand.
  logic               head_full;
  logic [ENTRY_W-1:0] head_entry;
  logic               stored;          // entries wait behind the head
  logic               load_head;
  logic               head_from_store;
  logic               push;
  logic               pop;

  assign stored          = count != 4'd0;
  assign load_head       = ~head_full | take;
  assign head_from_store = load_head & stored & ~late_join;
  assign push            = vd_valid & (head_full | stored);
  assign pop             = head_from_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 4'd0;
      head_full     <= 1'b0;
      vd_credit     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      count     <= count + {3'd0, push} - {3'd0, pop};
      head_full <= head_full & ~take | head_from_store | vd_valid & ~head_full & ~stored;
      vd_credit <= take;
    end
  end

  // STORAGE
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [DEPTH-1:0]              entry_stale;
  logic [DEPTH-1:0]              entry_named;
  logic [DEPTH-1:0]              entry_queued;
  logic [DEPTH-1:0][3:0]         entry_late;
  logic [DEPTH-1:0][3:0]         entry_late_next;
  logic [DEPTH-1:0]              entry_cut;
  logic [DEPTH-1:0]              entry_detach;
  logic [DEPTH-1:0][7:0]         entry_row;
  logic [DEPTH-1:0]              entry_candidate;
  logic [DEPTH-1:0]              entry_first;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic               enable;
    logic               gated_clk;
    logic [ENTRY_W-1:0] entry;
    logic               written;
    logic               marked;
    logic               row_clk;
    logic [7:0]         row;

    assign written = push & write_pointer == 4'(index);
    assign enable  = written | ~rst_n;

    phb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= entry_in;
    end

    assign entries[index] = entry;

    // An empty entry may be marked too, since its push clears the mark.
    assign entry_named[index] = entry[FLOW_LSB +: 8] == answer_flow;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_stale[index] <= 1'b0;
      end else if (written) begin
        entry_stale[index] <= 1'b0;
      end else if (answer_new && entry_named[index]) begin
        entry_stale[index] <= 1'b1;
      end
    end

    // LATE PACKETS OF THE ENTRY'S FLOW
    // Each answer rewrites its slot's bit in every entry, so a reused slot never keeps an old mark.
    always_comb begin
      entry_late_next[index] = entry_late[index];
      if (answer_valid) begin
        entry_late_next[index][answer_slot] = answer_hit & entry_named[index];
      end
    end

    assign marked = late_join & entry_candidate[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_queued[index] <= 1'b0;
        entry_late[index]   <= 4'd0;
        entry_cut[index]    <= 1'b0;
        entry_detach[index] <= 1'b0;
      end else if (written) begin
        entry_queued[index] <= 1'b1;
        entry_late[index]   <= 4'd0;
        entry_cut[index]    <= 1'b0;
        entry_detach[index] <= 1'b0;
      end else begin
        if (pop && read_pointer == 4'(index)) begin
          entry_queued[index] <= 1'b0;
        end
        entry_late[index] <= entry_late_next[index];
        if (marked) begin
          entry_cut[index]    <= 1'b1;
          entry_detach[index] <= late_filled & entry_first[index];
        end
      end
    end

    phb_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (marked | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= late_row;
    end

    assign entry_row[index] = row;

    assign entry_candidate[index] = entry_queued[index] & entry_late[index][late_slot] & ~entry_stale[index]
                                  & ~entry_cut[index];
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      head_entry <= entries[read_pointer];
    end else if (!head_full) begin
      head_entry <= entry_in;
    end
  end

  // HEAD, THE INPUT WHEN EMPTY
  logic [ENTRY_W-1:0] head;
  logic               head_named;
  logic               head_entry_stale;

  assign head       = head_full ? head_entry : entry_in;
  assign head_valid = head_full | vd_valid & ~stored;
  assign head_named = head_flow == answer_flow;
  assign head_stale = head_full & head_entry_stale | answer_new & head_named;
  assign {head_tag, head_flow, head_epoch, head_action, head_length} = head;

  // STALE VERDICTS
  // A verdict queued when a new context opens on its flow was served before that open, so
  // its own context has closed. It is marked here and discarded at its take, because a
  // reopened context can carry the same tag and, after 256 opens, the same epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry_stale <= 1'b0;
    end else if (head_from_store) begin
      head_entry_stale <= entry_stale[read_pointer] | answer_new & entry_named[read_pointer];
    end else if (!head_full) begin
      head_entry_stale <= answer_new & head_named;
    end else if (answer_new && head_named) begin
      head_entry_stale <= 1'b1;
    end
  end

  // FIRST LATE VERDICT OF THE JOINING PACKET'S FLOW
  // Queued verdicts of the flow that arrived before the packet's answer must not cover it. The
  // first of them in FIFO order takes the chain as it stands, and the others cover nothing of it.
  logic [3:0]        head_late_reg;
  logic              head_cut_reg;
  logic              head_detach_reg;
  logic [7:0]        head_row_reg;
  logic              head_candidate;
  logic [DEPTH-1:0]  after_read;
  logic [DEPTH-1:0]  upper;
  logic [DEPTH-1:0]  ordered;

  assign head_candidate = head_full & head_late_reg[late_slot] & ~head_entry_stale & ~head_cut_reg;

  assign after_read = 15'h7fff << read_pointer;

  assign upper       = entry_candidate & after_read;
  assign ordered     = |upper ? upper : entry_candidate;
  assign entry_first = head_candidate ? '0 : ordered & (~ordered + 1'b1);
  assign late_detach = late_join & late_filled & (head_candidate | |entry_candidate);

  // ANSWERS BEHIND QUEUED VERDICTS
  assign answer_behind = answer_hit & (|(entry_queued & entry_named & ~entry_stale)
                                       | head_full & head_named & ~head_entry_stale);

  // HEAD MARKS
  logic [3:0] head_late_now;
  logic       head_marked;

  always_comb begin
    head_late_now = head_late_reg;
    if (answer_valid) begin
      head_late_now[answer_slot] = answer_hit & head_named;
    end
  end

  assign head_marked = late_join & head_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_late_reg   <= 4'd0;
      head_cut_reg    <= 1'b0;
      head_detach_reg <= 1'b0;
    end else if (head_from_store) begin
      head_late_reg   <= entry_late_next[read_pointer];
      head_cut_reg    <= entry_cut[read_pointer];
      head_detach_reg <= entry_detach[read_pointer];
    end else if (!head_full) begin
      head_late_reg   <= 4'd0;
      head_cut_reg    <= 1'b0;
      head_detach_reg <= 1'b0;
    end else begin
      head_late_reg <= head_late_now;
      if (head_marked) begin
        head_cut_reg    <= 1'b1;
        head_detach_reg <= late_filled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      head_row_reg <= entry_row[read_pointer];
    end else if (head_marked) begin
      head_row_reg <= late_row;
    end
  end

  assign head_late   = head_full ? head_late_now : 4'd0;
  assign head_cut    = head_full & head_cut_reg;
  assign head_detach = head_full & head_detach_reg;
  assign head_row    = head_row_reg;

endmodule
