// Slice control: flow table, link memory, verdict queue and release walkers.
module phb_slice_control
  import phb_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_BANKS = 8              // the cell layout does not reach this side
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CANDIDATE FLOWS
  output logic             cand_valid,
  output logic [7:0]       cand_flow,
  input  logic             cand_take,
  input  logic             cand_return,
  input  logic [7:0]       cand_return_flow,

  // RECEPTION SLOTS
  input  logic [3:0]       slot_busy,
  input  logic [3:0]       slot_answered,
  input  logic [3:0][9:0]  slot_tag,
  input  logic [3:0][7:0]  slot_flow,
  input  logic [3:0][7:0]  slot_epoch,
  input  logic [3:0]       slot_armed,
  output logic             arm_valid,
  output logic [3:0]       arm_mask,
  output logic [1:0]       arm_action,
  output logic [13:0]      arm_length,

  // JOINS
  input  logic             join_valid,
  output logic             join_ready,
  input  logic [1:0]       join_slot,
  input  logic [1:0]       join_kind,
  input  logic [7:0]       join_flow,
  input  logic [9:0]       join_tag,
  input  logic [7:0]       join_epoch,
  input  logic [7:0]       join_first_cell,
  input  logic [2:0]       join_first_bank,
  input  logic [7:0]       join_last_cell,
  input  logic [6:0]       join_last_bytes,
  input  logic [2:0]       join_last_bank,
  input  logic             join_armed,
  input  logic [1:0]       join_action,
  input  logic [13:0]      join_length,
  input  logic             join_behind,       // answered behind a queued verdict of its flow
  input  logic [7:0]       join_spare,        // candidate flow kept for such a packet

  // LINK WORDS FROM INGRESS
  input  logic             link_write_valid,
  output logic             link_write_ready,
  input  logic [7:0]       link_write_cell,
  input  logic [31:0]      link_write_word,

  // FREED CELLS
  output logic             free_stream_valid,
  output logic [7:0]       free_stream_cell,
  output logic             free_drop_valid,
  output logic [7:0]       free_drop_cell,

  // EGRESS READS
  input  logic             read_ready,
  output logic             read_valid,
  output logic [7:0]       read_cell,
  output logic [2:0]       read_beat,
  output logic [2:0]       read_start_bank,
  output logic [4:0]       read_bytes,
  output logic             read_last,
  output logic [9:0]       read_tag,

  // VERDICTS AND CLOSES
  input  logic             vd_valid,
  input  logic [9:0]       vd_tag,
  input  logic [7:0]       vd_flow,
  input  logic [7:0]       vd_epoch,
  input  logic [1:0]       vd_action,
  input  logic [13:0]      vd_length,
  output logic             vd_credit,
  input  logic             answer_valid,
  input  logic             answer_new,
  input  logic             answer_hit,
  input  logic [1:0]       answer_slot,
  input  logic [7:0]       answer_flow,
  output logic             answer_behind,
  output logic             ctx_close_valid,
  output logic [9:0]       ctx_close_tag,

  // EVENTS
  output logic             evt_packet_in,
  output logic             evt_packet_forward,
  output logic             evt_packet_truncate,
  output logic             evt_packet_drop,
  output logic             evt_verdict_stale,
  output logic             evt_verdict_empty,
  output logic [8:0]       evt_flows_used,

  // MEMORY BIST
  input  logic             bist_mode,
  input  logic             bist_clear,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_pattern,
  output logic [2:0]       bist_fail
);

  // VERDICT FIFO
  logic        head_valid;
  logic        head_stale;
  logic [9:0]  head_tag;
  logic [7:0]  head_flow;
  logic [7:0]  head_epoch;
  logic [1:0]  head_action;
  logic [13:0] head_length;
  logic [3:0]  head_late;
  logic        head_cut;
  logic        head_detach;
  logic [7:0]  head_row;
  logic        late_join;
  logic        late_filled;
  logic        detach;
  logic [1:0]  op_slot;
  logic [7:0]  op_row;
  logic        take;
  logic        attempt;
  logic        attempt_walker;

  phb_slice_verdict_fifo u_verdicts (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vd_valid      (vd_valid),
    .vd_tag        (vd_tag),
    .vd_flow       (vd_flow),
    .vd_epoch      (vd_epoch),
    .vd_action     (vd_action),
    .vd_length     (vd_length),
    .vd_credit     (vd_credit),
    .answer_valid  (answer_valid),
    .answer_new    (answer_new),
    .answer_hit    (answer_hit),
    .answer_slot   (answer_slot),
    .answer_flow   (answer_flow),
    .answer_behind (answer_behind),
    .late_join     (late_join),
    .late_slot     (op_slot),
    .late_filled   (late_filled),
    .late_row      (op_row),
    .late_detach   (detach),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_flow     (head_flow),
    .head_epoch    (head_epoch),
    .head_action   (head_action),
    .head_length   (head_length),
    .head_stale    (head_stale),
    .head_late     (head_late),
    .head_cut      (head_cut),
    .head_detach   (head_detach),
    .head_row      (head_row),
    .take          (take)
  );

  // WALKER STATE
  logic       stream_room;
  logic       stream_holds;
  logic       stream_next_holds;
  logic [7:0] stream_flow;
  logic [7:0] stream_next_flow;
  logic       drop_active;
  logic       drop_finishing;
  logic       drop_hold;
  logic [7:0] drop_flow;

  // RUN QUEUES
  // Decided drops queue with the drop runs, so a drop that waits for the drop walker never
  // holds up the verdicts behind it. One drop entry is kept for a join.
  localparam int STREAM_RUN_W     = 71;
  localparam int STREAM_RUN_DEPTH = 2;
  localparam int DROP_RUN_W       = 26;
  localparam int DROP_RUN_DEPTH   = 4;

  logic                                          stream_run_push;
  logic [STREAM_RUN_W-1:0]                       stream_run_in;
  logic                                          stream_run_valid;
  logic [STREAM_RUN_W-1:0]                       stream_run;
  logic [1:0]                                    stream_run_level;
  logic [STREAM_RUN_DEPTH-1:0]                   stream_run_queued;
  logic [STREAM_RUN_DEPTH-1:0][STREAM_RUN_W-1:0] stream_runs;
  logic                                          stream_run_room;
  logic                                          stream_run_start;
  logic                                          drop_run_push;
  logic [DROP_RUN_W-1:0]                         drop_run_in;
  logic                                          drop_run_valid;
  logic [DROP_RUN_W-1:0]                         drop_run;
  logic [2:0]                                    drop_run_level;
  logic [DROP_RUN_DEPTH-1:0]                     drop_run_queued;
  logic [DROP_RUN_DEPTH-1:0][DROP_RUN_W-1:0]     drop_runs;
  logic                                          drop_run_room;
  logic                                          drop_queue_room;
  logic                                          drop_run_start;

  logic [7:0]  run_first;
  logic [2:0]  run_first_bank;
  logic [6:0]  run_first_bytes;
  logic        run_first_last;
  logic [7:0]  run_last;
  logic [2:0]  run_last_bank;
  logic [6:0]  run_last_bytes;
  logic [9:0]  run_tag;
  logic        run_truncate;
  logic [13:0] run_length;
  logic        run_hold;
  logic [7:0]  run_flow;
  logic [7:0]  drop_run_first;
  logic [7:0]  drop_run_last;
  logic        drop_run_count;
  logic        drop_run_hold;
  logic [7:0]  drop_run_flow;

  assign {run_first, run_first_bank, run_first_bytes, run_first_last, run_last, run_last_bank,
          run_last_bytes, run_tag, run_truncate, run_length, run_hold, run_flow} = stream_run;
  assign {drop_run_first, drop_run_last, drop_run_count, drop_run_hold, drop_run_flow} = drop_run;

  phb_slice_ctl_run_queue #(
    .WIDTH (STREAM_RUN_W),
    .DEPTH (STREAM_RUN_DEPTH)
  ) u_stream_runs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (stream_run_push),
    .push_data   (stream_run_in),
    .pop         (stream_run_start),
    .head_valid  (stream_run_valid),
    .head_data   (stream_run),
    .level_next  (stream_run_level),
    .entry_valid (stream_run_queued),
    .entries     (stream_runs)
  );

  phb_slice_ctl_run_queue #(
    .WIDTH (DROP_RUN_W),
    .DEPTH (DROP_RUN_DEPTH)
  ) u_drop_runs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (drop_run_push),
    .push_data   (drop_run_in),
    .pop         (drop_run_start),
    .head_valid  (drop_run_valid),
    .head_data   (drop_run),
    .level_next  (drop_run_level),
    .entry_valid (drop_run_queued),
    .entries     (drop_runs)
  );

  assign stream_run_room = stream_run_level < 2'(STREAM_RUN_DEPTH);
  assign drop_run_room   = drop_run_level < 3'(DROP_RUN_DEPTH);
  assign drop_queue_room = drop_run_level < 3'(DROP_RUN_DEPTH - 1);

  // FLOWS HELD BY QUEUED JOBS
  // Both queues keep the hold flag and the flow in their low nine bits.
  logic [STREAM_RUN_DEPTH-1:0] stream_queue_holds;
  logic [DROP_RUN_DEPTH-1:0]   drop_queue_holds;

  for (genvar index = 0; index < STREAM_RUN_DEPTH; index++) begin : g_stream_queue_holds
    assign stream_queue_holds[index] = stream_run_queued[index] & stream_runs[index][8]
                                     & stream_runs[index][7:0] == head_flow;
  end

  for (genvar index = 0; index < DROP_RUN_DEPTH; index++) begin : g_drop_queue_holds
    assign drop_queue_holds[index] = drop_run_queued[index] & drop_runs[index][8]
                                   & drop_runs[index][7:0] == head_flow;
  end

  // OPERATION REGISTER
  logic        op_valid;
  logic        op_join;
  logic [7:0]  op_flow;
  logic [9:0]  op_tag;
  logic [7:0]  op_epoch;
  logic [1:0]  op_action;
  logic [13:0] op_length;
  logic        op_stale;
  logic [1:0]  op_kind;
  logic [7:0]  op_first;
  logic [2:0]  op_first_bank;
  logic [7:0]  op_last;
  logic [6:0]  op_last_bytes;
  logic [2:0]  op_last_bank;
  logic        op_armed;
  logic        op_behind;
  logic [3:0]  op_late;
  logic        op_cut;
  logic        op_detach;

  // WALKER CLAIMS
  // The stream walker keeps one job beyond the walk in progress, and the drop walker takes
  // its jobs from the drop queue. A walker holds its flow only while the context stays open.
  // A job that closes its context frees the flow at once, and a new context on that flow
  // never waits for the old one's cells.
  logic decide;
  logic commit;
  logic op_walker;
  logic drop_free;
  logic stream_holds_head;
  logic drop_holds_head;
  logic head_to_drop;
  logic join_accept;

  assign join_accept  = join_valid & join_ready;
  assign decide       = op_valid & ~op_join;
  assign drop_free    = ~drop_run_start & (~drop_active | drop_finishing);

  assign stream_holds_head = stream_holds & stream_flow == head_flow
                           | stream_next_holds & stream_next_flow == head_flow
                           | |stream_queue_holds;
  assign drop_holds_head   = drop_active & drop_hold & drop_flow == head_flow
                           | |drop_queue_holds;

  // ATTEMPT AT THE FIFO HEAD
  // The head is read every other cycle and leaves the FIFO only when its decision commits.
  // Without room at its walker it commits only if it needs none (stale, empty or arming
  // only), so those verdicts drain while the walker is busy. Runs of armed packets take the
  // stream walker first, so a later verdict never overtakes them. A head found to need its
  // walker waits for it.
  logic head_needs_walker;

  // The word stage of a join answered behind a queued verdict may write a spare row, and the
  // flow's own row in the next cycle, so no verdict is read in that cycle.
  logic late_pending;

  assign late_pending   = op_valid & op_join & op_behind;
  assign head_to_drop   = head_action == ACTION_DROP;
  assign attempt        = head_valid & ~join_accept & ~decide & ~late_pending
                        & (attempt_walker | ~head_needs_walker)
                        & ~(head_to_drop ? stream_holds_head : drop_holds_head);
  assign attempt_walker = head_to_drop ? drop_queue_room : stream_room & ~stream_run_valid;

  // A run never starts in the cycle after a run start, because the queue head still shows the
  // popped run then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_run_start  <= 1'b0;
      drop_run_start    <= 1'b0;
      head_needs_walker <= 1'b0;
    end else begin
      stream_run_start  <= stream_run_valid & stream_room & ~stream_run_start;
      drop_run_start    <= drop_run_valid & drop_free;
      head_needs_walker <= head_needs_walker & ~take | decide & ~commit;
    end
  end

  // FLOW TABLE
  logic        table_read;
  logic [7:0]  table_read_flow;
  logic [63:0] word;
  logic        table_write;
  logic [7:0]  table_write_flow;
  logic [63:0] table_write_word;

  assign table_read      = join_accept & join_kind != ANSWER_MISMATCH | attempt;
  assign table_read_flow = join_accept ? join_flow : head_detach ? head_row : head_flow;

  phb_slice_flow_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .read         (table_read),
    .read_flow    (table_read_flow),
    .word         (word),
    .write        (table_write),
    .write_flow   (table_write_flow),
    .write_word   (table_write_word),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[2:1])
  );

  // FLOW WORD FIELDS
  logic [7:0] word_head;
  logic [7:0] word_tail;
  logic [2:0] word_head_bank;
  logic [6:0] word_tail_bytes;
  logic [2:0] word_tail_bank;
  logic       word_filled;      // the chain holds a packet
  logic [7:0] word_head_next;   // cell after the head, kept while the head is a whole packet
  logic [9:0] word_tag;
  logic [7:0] word_epoch;
  logic [6:0] word_head_bytes;
  logic       word_head_last;

  assign {word_head_last, word_head_bytes, word_epoch, word_tag, word_head_next, word_filled,
          word_tail_bank, word_tail_bytes, word_head_bank, word_tail, word_head} = word;

  // FLOW MAPS
  logic       flow_open;
  logic       open_valid;
  logic       close_valid;
  logic       spare_pending;
  logic       free_valid;
  logic       free_select;
  logic [7:0] free_flow;

  // A spare row goes back to the free flows through the close port, which no close uses then:
  // a late join keeps the word stage empty in its next cycle, and a verdict with a spare row
  // never closes. The select is early and the late commit only qualifies it.
  assign free_valid  = close_valid | spare_pending | commit & op_detach;
  assign free_select = spare_pending | decide & op_detach;
  assign free_flow   = free_select ? op_row : op_flow;

  phb_slice_flows u_flows (
    .clk              (clk),
    .rst_n            (rst_n),
    .cand_valid       (cand_valid),
    .cand_flow        (cand_flow),
    .cand_take        (cand_take),
    .cand_return      (cand_return),
    .cand_return_flow (cand_return_flow),
    .open_valid       (open_valid),
    .open_flow        (op_flow),
    .close_valid      (free_valid),
    .close_flow       (free_flow),
    .query_flow       (op_flow),
    .query_open       (flow_open),
    .flows_used       (evt_flows_used)
  );

  // RECEPTION SLOTS OF THE OPERATION'S CONTEXT
  logic [3:0] slot_match;
  logic [3:0] slot_same_tag;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_same_tag[slot] = slot_busy[slot] & slot_tag[slot] == op_tag;
      slot_match[slot]    = ~op_stale & slot_same_tag[slot] & slot_answered[slot] & slot_flow[slot] == op_flow
                          & slot_epoch[slot] == op_epoch;
    end
  end

  // VERDICT DECISION
  // The chain is detached from the flow as the verdict is decided, so a later join starts
  // a new chain and never rewrites a link word that a walker is following.
  logic       word_match;
  logic       verdict_valid;
  logic       has_chain;
  logic [3:0] arm_candidates;
  logic [3:0] join_now_mask;
  logic       arm_join_now;
  logic       decide_close;
  logic       decide_stream;
  logic       decide_drop;

  assign word_match     = ~op_stale & flow_open & word_tag == op_tag & word_epoch == op_epoch;
  assign verdict_valid  = word_match | |slot_match;
  assign has_chain      = word_match & word_filled & (~op_cut | op_detach);
  assign commit         = decide & (op_walker | ~has_chain);
  assign take           = commit;
  assign arm_candidates = slot_match & ~slot_armed & ~op_late;
  assign join_now_mask  = {3'd0, join_accept} << join_slot;

  // A slot whose join is taken in this cycle is armed on its way into the table instead.
  assign arm_valid    = commit & verdict_valid & |(arm_candidates & ~join_now_mask);
  assign arm_mask     = arm_candidates & ~join_now_mask;
  assign arm_action   = op_action;
  assign arm_length   = op_length;
  assign arm_join_now = commit & verdict_valid & |(arm_candidates & join_now_mask);

  // A cut verdict leaves later packets in the flow, so it never closes the context.
  assign decide_close  = commit & verdict_valid & ~|slot_same_tag & ~op_cut;
  assign decide_stream = commit & has_chain & op_action != ACTION_DROP;
  assign decide_drop   = commit & has_chain & op_action == ACTION_DROP;

  // JOIN
  logic       join_op;
  logic       join_new;
  logic       join_mismatch;
  logic       join_chain;
  logic       join_run;
  logic       chain_empty;
  logic       first_is_last;
  logic [6:0] first_bytes;
  logic       join_close;
  logic       rewrite;
  logic       detach_second;

  assign join_op       = op_valid & op_join;
  assign join_new      = op_kind == ANSWER_NEW;
  assign join_mismatch = op_kind == ANSWER_MISMATCH;
  assign join_chain    = join_op & ~join_mismatch & ~op_armed;
  assign join_run      = join_op & ~join_mismatch & op_armed;
  assign chain_empty   = join_new | ~word_filled;
  assign first_is_last = op_first == op_last;
  assign first_bytes   = first_is_last ? op_last_bytes : 7'd127;
  assign join_close    = join_run & chain_empty & ~|slot_same_tag;
  assign late_join     = join_chain & op_behind;
  assign late_filled   = ~chain_empty;
  assign rewrite       = join_chain & ~chain_empty & ~detach;

  // FLOW WORD UPDATE
  // A late join that detaches the chain writes the flow word as read into its spare row, and
  // the packet as a new chain into the flow's row in the next cycle, from the held operation.
  assign table_write_flow = detach ? op_row : op_flow;

  always_comb begin
    table_write      = 1'b0;
    table_write_word = word;
    if (join_chain && chain_empty || detach_second) begin
      table_write      = 1'b1;
      table_write_word = {first_is_last, first_bytes, op_epoch, op_tag, 8'd0, 1'b1, op_last_bank,
                          op_last_bytes, op_first_bank, op_last, op_first};
    end else if (detach) begin
      table_write      = 1'b1;
    end else if (join_chain) begin
      table_write      = 1'b1;
      table_write_word = {word_head_last, word_head_bytes, word_epoch, word_tag,
                          word_head == word_tail ? op_first : word_head_next, 1'b1,
                          op_last_bank, op_last_bytes, word_head_bank, op_last, word_head};
    end else if (join_run && join_new) begin
      table_write      = 1'b1;
      table_write_word = {8'd0, op_epoch, op_tag, 38'd0};
    end else if ((decide_stream || decide_drop) && !op_detach) begin
      table_write      = 1'b1;
      table_write_word = {word_head_last, word_head_bytes, word_epoch, word_tag, word_head_next, 1'b0,
                          word_tail_bank, word_tail_bytes, word_head_bank, word_tail, word_head};
    end
  end

  assign open_valid  = join_op & join_new;
  assign close_valid = decide_close | join_close;

  // SPARE ROWS
  // A spare row goes back in the cycle after its packet's join when no chain was detached, and
  // otherwise when the verdict that owns the chain is taken. The operation register still holds
  // the join in that next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detach_second <= 1'b0;
      spare_pending <= 1'b0;
    end else begin
      detach_second <= detach;
      spare_pending <= join_op & op_behind & ~detach;
    end
  end

  // RUNS OF ARMED AND MISMATCHED PACKETS
  assign stream_run_push = join_run & op_action != ACTION_DROP;
  assign stream_run_in   = {op_first, op_first_bank, first_bytes, first_is_last, op_last, op_last_bank,
                            op_last_bytes, op_tag, op_action == ACTION_TRUNCATE, op_length, ~join_close, op_flow};
  assign drop_run_push   = join_run & op_action == ACTION_DROP | join_op & join_mismatch | decide_drop;
  assign drop_run_in     = op_join ? {op_first, op_last, ~join_mismatch, ~join_mismatch & ~join_close, op_flow}
                                   : {word_head, word_tail, 1'b1, ~decide_close, op_flow};

  // LINK REWRITE OF THE OLD TAIL
  logic        rewrite_pending;
  logic [7:0]  rewrite_cell;
  logic [31:0] rewrite_word;
  logic        rewrite_grant;
  logic        rewrite_pending_next;

  assign rewrite_pending_next = rewrite | rewrite_pending & ~rewrite_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_pending <= 1'b0;
    end else begin
      rewrite_pending <= rewrite_pending_next;
    end
    if (rewrite) begin
      rewrite_cell <= word_tail;
      rewrite_word <= {13'd0, word_tail_bank, 1'b1, word_tail_bytes, op_first};
    end
  end

  // OPERATION REGISTER LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= join_accept | attempt;
    end
    op_join   <= join_accept;
    op_walker <= attempt_walker;
    if (join_accept) begin
      op_flow       <= join_flow;
      op_tag        <= join_tag;
      op_epoch      <= join_epoch;
      op_kind       <= join_kind;
      op_first      <= join_first_cell;
      op_first_bank <= join_first_bank;
      op_last       <= join_last_cell;
      op_last_bytes <= join_last_bytes;
      op_last_bank  <= join_last_bank;
      op_armed      <= join_armed | arm_join_now;
      op_slot       <= join_slot;
      op_behind     <= join_behind;
      op_row        <= join_spare;
      if (!arm_join_now) begin
        op_action <= join_action;
        op_length <= join_length;
      end
    end else if (attempt) begin
      op_row    <= head_row;
      op_late   <= head_late;
      op_cut    <= head_cut;
      op_detach <= head_detach;
      op_stale  <= head_stale;
      op_flow   <= head_flow;
      op_tag    <= head_tag;
      op_epoch  <= head_epoch;
      op_action <= head_action;
      op_length <= head_length;
    end
  end

  // JOIN READY
  // Joins are taken at most every other cycle, so one rewrite and one run are ever in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_ready <= 1'b0;
    end else begin
      join_ready <= ~join_accept & ~rewrite_pending_next & stream_run_room & drop_run_room;
    end
  end

  // LINK PORT
  logic        stream_link_request;
  logic [7:0]  stream_link_addr;
  logic        stream_link_grant;
  logic        stream_word_valid;
  logic        drop_link_continue;
  logic        drop_link_request;
  logic [7:0]  drop_link_addr;
  logic        drop_link_grant;
  logic        drop_link_access;
  logic        drop_link_follow;
  logic        drop_word_valid;
  logic [18:0] link_word;

  phb_slice_link_port u_link (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_valid       (link_write_valid),
    .write_ready       (link_write_ready),
    .write_cell        (link_write_cell),
    .write_word        (link_write_word),
    .rewrite_valid     (rewrite_pending),
    .rewrite_cell      (rewrite_cell),
    .rewrite_word      (rewrite_word),
    .rewrite_grant     (rewrite_grant),
    .stream_request    (stream_link_request),
    .stream_addr       (stream_link_addr),
    .stream_grant      (stream_link_grant),
    .stream_word_valid (stream_word_valid),
    .drop_continue     (drop_link_continue),
    .drop_request      (drop_link_request),
    .drop_addr         (drop_link_addr),
    .drop_grant        (drop_link_grant),
    .drop_access       (drop_link_access),
    .drop_follow       (drop_link_follow),
    .drop_word_valid   (drop_word_valid),
    .link_word         (link_word),
    .bist_mode         (bist_mode),
    .bist_clear        (bist_clear),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_fail         (bist_fail[0])
  );

  // STREAM WALKER
  logic stream_select;
  logic stream_start;

  assign stream_select = decide & op_walker & op_action != ACTION_DROP | stream_run_start;
  assign stream_start  = decide_stream | stream_run_start;

  phb_slice_stream_walker u_stream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start_select        (stream_select),
    .start               (stream_start),
    .start_head          (stream_run_start ? run_first : word_head),
    .start_head_bank     (stream_run_start ? run_first_bank : word_head_bank),
    .start_head_bytes    (stream_run_start ? run_first_bytes : word_head_bytes),
    .start_head_last     (stream_run_start ? run_first_last : word_head_last),
    .start_head_next     (word_head_next),
    .start_cut           (stream_run_start ? run_last : word_tail),
    .start_cut_bank      (stream_run_start ? run_last_bank : word_tail_bank),
    .start_cut_bytes     (stream_run_start ? run_last_bytes : word_tail_bytes),
    .start_tag           (stream_run_start ? run_tag : op_tag),
    .start_truncate      (stream_run_start ? run_truncate : op_action == ACTION_TRUNCATE),
    .start_length        (stream_run_start ? run_length : op_length),
    .start_hold          (stream_run_start ? run_hold : ~decide_close),
    .start_flow          (stream_run_start ? run_flow : op_flow),
    .room                (stream_room),
    .holds               (stream_holds),
    .flow                (stream_flow),
    .next_holds          (stream_next_holds),
    .next_flow           (stream_next_flow),
    .read_ready          (read_ready),
    .read_valid          (read_valid),
    .read_cell           (read_cell),
    .read_beat           (read_beat),
    .read_start_bank     (read_start_bank),
    .read_bytes          (read_bytes),
    .read_last           (read_last),
    .read_tag            (read_tag),
    .link_request        (stream_link_request),
    .link_addr           (stream_link_addr),
    .link_grant          (stream_link_grant),
    .link_word_valid     (stream_word_valid),
    .link_rdata          (link_word),
    .free_valid          (free_stream_valid),
    .free_cell           (free_stream_cell),
    .evt_packet_forward  (evt_packet_forward),
    .evt_packet_truncate (evt_packet_truncate)
  );

  // DROP WALKER
  phb_slice_drop_walker u_drop (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (drop_run_start),
    .start_first     (drop_run_first),
    .start_cut       (drop_run_last),
    .start_count     (drop_run_count),
    .start_hold      (drop_run_hold),
    .start_flow      (drop_run_flow),
    .active          (drop_active),
    .finishing       (drop_finishing),
    .hold            (drop_hold),
    .flow            (drop_flow),
    .link_continue   (drop_link_continue),
    .link_request    (drop_link_request),
    .link_addr       (drop_link_addr),
    .link_grant      (drop_link_grant),
    .link_access     (drop_link_access),
    .link_follow     (drop_link_follow),
    .link_word_valid (drop_word_valid),
    .link_next       (link_word[7:0]),
    .link_last       (link_word[15]),
    .free_valid      (free_drop_valid),
    .free_cell       (free_drop_cell),
    .evt_packet_drop (evt_packet_drop)
  );

  // CLOSES AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_close_valid   <= 1'b0;
      evt_packet_in     <= 1'b0;
      evt_verdict_stale <= 1'b0;
      evt_verdict_empty <= 1'b0;
    end else begin
      ctx_close_valid   <= close_valid;
      evt_packet_in     <= join_op & ~join_mismatch;
      evt_verdict_stale <= commit & ~verdict_valid;
      evt_verdict_empty <= commit & verdict_valid & ~has_chain & ~|arm_candidates;
    end
    ctx_close_tag <= op_tag;
  end

endmodule
