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
  input  logic        answer_new,      // a new context opens on the answer's flow
  input  logic [7:0]  answer_flow,

  // HEAD
  output logic        head_valid,
  output logic [9:0]  head_tag,
  output logic [7:0]  head_flow,
  output logic [7:0]  head_epoch,
  output logic [1:0]  head_action,
  output logic [13:0] head_length,
  output logic        head_stale,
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
  // leaves if the store held nothing then.
  logic               head_full;
  logic [ENTRY_W-1:0] head_entry;
  logic               stored;          // entries wait behind the head
  logic               load_head;
  logic               head_from_store;
  logic               push;
  logic               pop;

  assign stored          = count != 4'd0;
  assign load_head       = ~head_full | take;
  assign head_from_store = load_head & stored;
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

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic               enable;
    logic               gated_clk;
    logic [ENTRY_W-1:0] entry;

    assign enable = push & write_pointer == 4'(index) | ~rst_n;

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
      end else if (push && write_pointer == 4'(index)) begin
        entry_stale[index] <= 1'b0;
      end else if (answer_new && entry_named[index]) begin
        entry_stale[index] <= 1'b1;
      end
    end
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

endmodule
