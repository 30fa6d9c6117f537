// Context directory: four banks with their request order, the valid and ruled maps and the scanners.
module phb_top_directory (
  input  logic             clk,
  input  logic             rst_n,

  // LOOKUPS, ANSWERS AND CLOSES
  input  logic [3:0]       lookup_valid,
  output logic [3:0]       lookup_ready,
  input  logic [3:0][1:0]  lookup_id,
  input  logic [3:0][9:0]  lookup_tag,
  input  logic [3:0][7:0]  lookup_flow,
  output logic [3:0]       resp_valid,
  output logic [3:0][1:0]  resp_id,
  output logic [3:0][1:0]  resp_kind,
  output logic [3:0][7:0]  resp_flow,
  output logic [3:0][7:0]  resp_epoch,
  input  logic [3:0]       close_valid,
  input  logic [3:0][9:0]  close_tag,

  // VERDICT QUEUE HEADS
  output logic [3:0]       lookup_held,
  output logic [3:0]       lookup_take,
  input  logic [3:0]       queue_valid,
  input  logic [3:0][7:0]  queue_row,
  input  logic [3:0][3:0]  queue_before,
  input  logic [3:0][1:0]  queue_action,
  input  logic [3:0][13:0] queue_length,
  output logic [3:0]       queue_pop,

  // VERDICT READ
  input  logic             issue_room,
  output logic             read_valid,
  output logic [1:0]       read_slice,
  output logic [9:0]       read_tag,
  output logic [7:0]       read_flow,
  output logic [7:0]       read_epoch,
  output logic [1:0]       read_action,
  output logic [13:0]      read_length,
  output logic [3:0]       verdict_idle,
  output logic [3:0]       issue_cancel,
  output logic             timeout_issue,
  output logic             timeout_event,

  // SETTINGS
  input  logic [11:0]      stamp,
  input  logic [10:0]      timeout,
  input  logic [7:0]       default_action,
  input  logic [13:0]      default_length,

  // REGISTER ACCESS
  input  logic             entry_request,
  input  logic             entry_cancel,
  input  logic [9:0]       entry_tag,
  output logic             entry_done,
  output logic [31:0]      entry_word,
  output logic [1:0]       entry_state,    // {ruled, valid}

  // EVENTS
  output logic [2:0]       count_new,
  output logic [2:0]       count_hit,
  output logic [2:0]       count_mismatch,
  output logic [2:0]       count_close,

  // BIST
  input  logic             bist_mode,
  input  logic             bist_clear,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_pattern,
  output logic [3:0]       bist_fail
);

  localparam int URGENT_WAIT = 48;

  localparam logic [2:0] STAGE_NONE    = 3'd0;
  localparam logic [2:0] STAGE_LOOKUP  = 3'd1;
  localparam logic [2:0] STAGE_VERDICT = 3'd2;
  localparam logic [2:0] STAGE_SCAN    = 3'd3;
  localparam logic [2:0] STAGE_ISSUE   = 3'd4;
  localparam logic [2:0] STAGE_ENTRY   = 3'd5;

  // CYCLE COUNT
  // Picks the bank whose scanner may issue a timeout this cycle, and rotates the
  // priority of the verdict token.
  logic [1:0] cycle_count;
  logic [3:0] issue_bank;             // one-hot, cycle_count decoded

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      issue_bank  <= 4'b0001;
    end else begin
      cycle_count <= cycle_count + 2'd1;
      issue_bank  <= {issue_bank[2:0], issue_bank[3]};
    end
  end

  // LOOKUP REGISTERS
  // One lookup a slice waits here for its bank. The ready falls for the cycle after each
  // lookup is taken, which is enough for a lookup every two cycles.
  logic [3:0]      lookup_served;
  logic [3:0]      lookup_next;
  logic [3:0][1:0] lookup_held_id;
  logic [9:0]      lookup_held_tag [4];
  logic [3:0][7:0] lookup_held_flow;
  logic [3:0]      lookup_before [4];  // [s][t]: lookup s reached its bank before lookup t
  logic [3:0]      lookup_bank [4];    // [s][b], one-hot

  assign lookup_take = lookup_valid & lookup_ready;
  assign lookup_next = lookup_take | (lookup_held & ~lookup_served);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held  <= '0;
      lookup_ready <= '0;
    end else begin
      lookup_held  <= lookup_next;
      lookup_ready <= ~lookup_next;
    end
  end

  // LOOKUP ARRIVAL ORDER
  // Lookups taken in one cycle go in slice order. A bit is a don't-care while either
  // register is empty, and the diagonal is never read.
  for (genvar s = 0; s < 4; s++) begin : gen_lookup
    always_ff @(posedge clk) begin
      if (lookup_take[s]) begin
        lookup_held_id[s]   <= lookup_id[s];
        lookup_held_tag[s]  <= lookup_tag[s];
        lookup_held_flow[s] <= lookup_flow[s];
        lookup_bank[s]      <= 4'b0001 << lookup_tag[s][1:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int t = 0; t < 4; t++) begin
        if (t == s) begin
          lookup_before[s][t] <= 1'b0;
        end else if (lookup_take[s] || lookup_take[t]) begin
          lookup_before[s][t] <= ~lookup_take[s] | (lookup_take[t] & (s < t));
        end
      end
    end
  end

  // CLOSE REGISTERS
  logic [3:0]      close_held;
  logic [9:0]      close_held_tag [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_held <= '0;
    end else begin
      close_held <= close_valid;
    end
    for (int s = 0; s < 4; s++) begin
      close_held_tag[s] <= close_tag[s];
    end
  end

  always_comb begin
    count_close = '0;
    for (int s = 0; s < 4; s++) begin
      count_close = count_close + {2'd0, close_held[s]};
    end
  end

  // ENTRY REQUEST
  logic       entry_pending;
  logic [9:0] entry_held_tag;
  logic [5:0] entry_wait;
  logic       entry_urgent;
  logic [3:0] entry_grant;

  assign entry_urgent = entry_wait >= 6'(URGENT_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n || entry_cancel) begin
      entry_pending <= 1'b0;
      entry_wait    <= '0;
    end else begin
      if (entry_request) begin
        entry_pending <= 1'b1;
      end else if (|entry_grant) begin
        entry_pending <= 1'b0;
      end
      if (entry_pending && !(|entry_grant)) begin
        entry_wait <= entry_wait + {5'd0, ~entry_urgent};
      end else begin
        entry_wait <= '0;
      end
    end
    if (entry_request) begin
      entry_held_tag <= entry_tag;
    end
  end

  // VERDICT TOKEN
  // One verdict a cycle leaves the banks, so each reaches its slice at a fixed time after
  // its slot. Among banks whose oldest request is a verdict, bank cycle_count has first
  // priority, and the order moves round every cycle. A timeout issue takes the token when
  // no verdict wants it, or at once when its scanner has waited too long.
  logic [3:0]      verdict_want;
  logic [3:0]      verdict_token;
  logic [3:0]      issue_turn;
  logic [3:0]      issue_urgent;
  logic [3:0]      issue_free;
  logic [3:0]      token_ahead [4];  // [b]: banks ahead of bank b this cycle

  for (genvar b = 0; b < 4; b++) begin : gen_token
    for (genvar a = 0; a < 4; a++) begin : gen_ahead
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          token_ahead[b][a] <= a < b;
        end else begin
          token_ahead[b][a] <= (2'(a) - cycle_count - 2'd1) < (2'(b) - cycle_count - 2'd1);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      verdict_token[b] = verdict_want[b] & ~(|(verdict_want & token_ahead[b])) & ~(|issue_urgent);
    end
  end

  // BANK STAGES
  logic [3:0][255:0] valid_map;
  logic [3:0][255:0] ruled_map;
  logic [31:0]       bank_rdata [4];
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][31:0]  bank_wdata;
  logic [3:0][3:0]   lookup_grant;
  logic [3:0]        entry_here;
  logic [3:0]        open_bank;
  logic [3:0][7:0]   service_row;

  // scanner requests
  logic [3:0]        scan_valid;
  logic [3:0]        scan_write;
  logic [3:0]        scan_issue;
  logic [3:0]        scan_hold;
  logic [3:0][7:0]   scan_row;
  logic [3:0][19:0]  scan_entry;
  logic [3:0]        scan_urgent;
  logic [3:0]        scan_read_done;
  logic [3:0]        scan_issue_take;
  logic [3:0]        issue_done;

  // first stage, one access a bank
  logic [3:0][2:0]   stage_kind;
  logic [3:0]        stage_open;
  logic [3:0]        stage_ruled;
  logic [3:0][1:0]   stage_slice;
  logic [3:0][1:0]   stage_id;
  logic [3:0][7:0]   stage_flow;
  logic [3:0][7:0]   stage_epoch;
  logic [3:0][7:0]   stage_row;
  logic [3:0][1:0]   stage_action;
  logic [3:0][13:0]  stage_length;

  logic [3:0]        verdict_read;
  logic [3:0][7:0]   epoch;
  logic [3:0][3:0]   epoch_step;       // [b][s]

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [3:0]  lookup_here;
    logic        verdict_first;
    logic [3:0]  lookup_first;
    logic        queue_verdict;
    logic        queue_busy;
    logic        scan_ready;
    logic        grant_entry;
    logic        grant_scan;
    logic        grant_verdict;
    logic        grant_lookup;
    logic [1:0]  lookup_slice;
    logic [7:0]  lookup_row;
    logic        close_hit;
    logic        open_now;
    logic        ruled_now;
    logic        verdict_hit;
    logic        scan_write_go;
    logic        scan_read_go;
    logic [31:0] open_word;
    logic [31:0] scan_word;
    logic [255:0] open_select;
    logic [255:0] close_select;
    logic [255:0] ruled_set;
    logic [255:0] ruled_clear;
    logic        pending_open;
    logic        pending_set;
    logic        pending_clear;
    logic [7:0]  pending_row;
    logic        pending_hit;

    // OLDEST REQUEST
    // Arrivals of one cycle go verdict first, then slices in index order.
    for (genvar s = 0; s < 4; s++) begin : gen_here
      assign lookup_here[s] = lookup_held[s] & lookup_bank[s][b];
    end

    assign verdict_first = queue_valid[b] & (&(~lookup_here | queue_before[b]));

    for (genvar s = 0; s < 4; s++) begin : gen_first
      assign lookup_first[s] = lookup_here[s] & (~queue_valid[b] | ~queue_before[b][s]) &
                               (&(~lookup_here | lookup_before[s] | (4'b0001 << s)));
    end

    assign verdict_want[b] = verdict_first;
    assign queue_verdict   = verdict_first & verdict_token[b];
    assign queue_busy      = queue_verdict | (|lookup_first);

    // SLOT GRANT
    // The register port and the scanner take idle cycles, or any cycle once they have
    // waited 48 cycles. A timeout issue also needs credits and the bank's issue turn.
    assign entry_here[b]   = entry_pending & (entry_held_tag[1:0] == 2'(b));
    assign issue_turn[b]   = scan_valid[b] & scan_write[b] & scan_issue[b] & issue_room &
                             issue_bank[b];
    assign issue_urgent[b] = issue_turn[b] & scan_urgent[b];
    assign issue_free[b]   = issue_turn[b] & ~(|verdict_want);
    assign scan_ready      = scan_valid[b] & (~scan_write[b] | ~scan_issue[b] | issue_urgent[b] | issue_free[b]);

    assign grant_entry   = entry_here[b] & (entry_urgent | ~queue_busy);
    assign grant_scan    = scan_ready & ~grant_entry & (scan_urgent[b] | ~queue_busy);
    assign grant_verdict = queue_verdict & ~grant_entry & ~grant_scan;
    assign grant_lookup  = |lookup_first & ~queue_verdict & ~grant_entry & ~grant_scan;

    assign lookup_grant[b] = lookup_first & {4{grant_lookup}};
    assign entry_grant[b]  = grant_entry;
    assign queue_pop[b]    = grant_verdict;

    always_comb begin
      lookup_slice = '0;
      lookup_row   = '0;
      for (int s = 0; s < 4; s++) begin
        if (lookup_first[s]) begin
          lookup_slice = 2'(s);
          lookup_row   = lookup_held_tag[s][9:2];
        end
      end
    end

    always_comb begin
      if (grant_entry) begin
        service_row[b] = entry_held_tag[9:2];
      end else if (grant_scan) begin
        service_row[b] = scan_row[b];
      end else if (grant_verdict) begin
        service_row[b] = queue_row[b];
      end else begin
        service_row[b] = lookup_row;
      end
    end

    // MAP READ
    // A close applies to the map one cycle after it arrives, so a close still in its
    // register is matched here.
    always_comb begin
      close_hit = 1'b0;
      for (int s = 0; s < 4; s++) begin
        close_hit = close_hit | (close_held[s] & (close_held_tag[s] == {service_row[b], 2'(b)}));
      end
    end

    // The map write of the previous slot is still in its register, so it is matched here.
    assign pending_hit = pending_row == service_row[b];
    assign open_now    = (valid_map[b][service_row[b]] | (pending_open & pending_hit)) & ~close_hit;
    assign ruled_now   = (pending_hit & (pending_set | pending_clear)) ? pending_set : ruled_map[b][service_row[b]];

    assign open_bank[b]       = grant_lookup & ~open_now;
    assign verdict_hit        = grant_verdict & open_now;
    assign scan_write_go      = grant_scan & scan_write[b] & open_now;
    assign scan_read_go       = grant_scan & ~scan_write[b] & open_now;
    assign scan_issue_take[b] = grant_scan & scan_write[b] & scan_issue[b];

    // BANK ACCESS
    assign open_word = {default_action[2*lookup_slice +: 2], stamp, epoch[lookup_slice],
                        lookup_held_flow[lookup_slice], lookup_slice};
    // A held stamp is 2,048 ticks back, which is the top bit inverted.
    assign scan_word = {scan_entry[b][19:18], scan_hold[b] ^ stamp[11], stamp[10:0], scan_entry[b][17:0]};

    assign bank_enable[b] = grant_lookup | grant_entry | ((grant_verdict | grant_scan) & open_now);
    assign bank_write[b]  = open_bank[b] | scan_write_go;
    assign bank_addr[b]   = service_row[b];
    assign bank_wdata[b]  = grant_scan ? scan_word : open_word;

    phb_top_bank u_bank (
      .clk          (clk),
      .bist_mode    (bist_mode),
      .bist_clear   (bist_clear),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_fail    (bist_fail[b]),
      .enable       (bank_enable[b]),
      .write        (bank_write[b]),
      .addr         (bank_addr[b]),
      .wdata        (bank_wdata[b]),
      .rdata        (bank_rdata[b])
    );

    // MAP UPDATE
    // Writes from a slot reach the maps one cycle later, off the slot's path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_open  <= 1'b0;
        pending_set   <= 1'b0;
        pending_clear <= 1'b0;
      end else begin
        pending_open  <= open_bank[b];
        pending_set   <= verdict_hit;
        pending_clear <= open_bank[b] | scan_write_go;
      end
      pending_row <= service_row[b];
    end

    always_comb begin
      open_select  = '0;
      close_select = '0;
      ruled_set    = '0;
      ruled_clear  = '0;
      open_select[pending_row] = pending_open;
      ruled_set[pending_row]   = pending_set;
      ruled_clear[pending_row] = pending_clear;
      for (int s = 0; s < 4; s++) begin
        if (close_held[s] && (close_held_tag[s][1:0] == 2'(b))) begin
          close_select[close_held_tag[s][9:2]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_map[b] <= '0;
        ruled_map[b] <= '0;
      end else begin
        valid_map[b] <= (valid_map[b] & ~close_select) | open_select;
        ruled_map[b] <= (ruled_map[b] & ~ruled_clear) | ruled_set;
      end
    end

    for (genvar s = 0; s < 4; s++) begin : gen_epoch_step
      assign epoch_step[b][s] = open_bank[b] & (lookup_slice == 2'(s));
    end

    // FIRST STAGE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_kind[b] <= STAGE_NONE;
      end else if (grant_lookup) begin
        stage_kind[b] <= STAGE_LOOKUP;
      end else if (grant_verdict) begin
        stage_kind[b] <= STAGE_VERDICT;
      end else if (scan_read_go) begin
        stage_kind[b] <= STAGE_SCAN;
      end else if (scan_issue_take[b]) begin
        stage_kind[b] <= STAGE_ISSUE;
      end else if (grant_entry) begin
        stage_kind[b] <= STAGE_ENTRY;
      end else begin
        stage_kind[b] <= STAGE_NONE;
      end
      stage_open[b]   <= open_now;
      stage_ruled[b]  <= ruled_now;
      stage_slice[b]  <= grant_scan ? scan_entry[b][1:0] : lookup_slice;
      stage_id[b]     <= lookup_held_id[lookup_slice];
      stage_flow[b]   <= grant_scan ? scan_entry[b][9:2] : lookup_held_flow[lookup_slice];
      stage_epoch[b]  <= grant_scan ? scan_entry[b][17:10] : epoch[lookup_slice];
      stage_row[b]    <= service_row[b];
      stage_action[b] <= grant_scan ? scan_entry[b][19:18] : queue_action[b];
      stage_length[b] <= grant_scan ? default_length : queue_length[b];
    end

    // A timeout issue holds its credit from the slot. It is dropped when the context has
    // closed or a verdict ruled it since the scanner read it.
    assign issue_done[b]     = (stage_kind[b] == STAGE_ISSUE) & stage_open[b] & ~stage_ruled[b];
    assign issue_cancel[b]   = (stage_kind[b] == STAGE_ISSUE) & ~issue_done[b];
    assign verdict_idle[b]   = (stage_kind[b] == STAGE_VERDICT) & ~stage_open[b];
    assign verdict_read[b]   = ((stage_kind[b] == STAGE_VERDICT) & stage_open[b]) | issue_done[b];
    assign scan_read_done[b] = stage_kind[b] == STAGE_SCAN;

    // TIMEOUT SCANNER
    phb_top_scanner u_scanner (
      .clk            (clk),
      .rst_n          (rst_n),
      .timeout        (timeout),
      .stamp          (stamp),
      .request_valid  (scan_valid[b]),
      .request_write  (scan_write[b]),
      .request_issue  (scan_issue[b]),
      .request_hold   (scan_hold[b]),
      .request_row    (scan_row[b]),
      .request_entry  (scan_entry[b]),
      .request_urgent (scan_urgent[b]),
      .grant          (grant_scan),
      .grant_open     (open_now),
      .read_done      (scan_read_done[b]),
      .read_word      (bank_rdata[b]),
      .read_ruled     (stage_ruled[b]),
      .open_valid     (open_bank[b]),
      .open_row       (service_row[b]),
      .ruling_valid   (verdict_hit),
      .ruling_row     (service_row[b])
    );
  end

  assign timeout_issue = |scan_issue_take;
  assign timeout_event = |issue_done;

  // VERDICT READ REGISTER
  // The token leaves at most one bank with a verdict in its first stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |verdict_read;
    end
    for (int b = 0; b < 4; b++) begin
      if (verdict_read[b]) begin
        read_tag    <= {stage_row[b], 2'(b)};
        read_action <= stage_action[b];
        read_length <= stage_length[b];
        if (stage_kind[b] == STAGE_ISSUE) begin
          read_slice <= stage_slice[b];
          read_flow  <= stage_flow[b];
          read_epoch <= stage_epoch[b];
        end else begin
          read_slice <= bank_rdata[b][1:0];
          read_flow  <= bank_rdata[b][9:2];
          read_epoch <= bank_rdata[b][17:10];
        end
      end
    end
  end

  always_comb begin
    lookup_served = '0;
    for (int b = 0; b < 4; b++) begin
      lookup_served = lookup_served | lookup_grant[b];
    end
  end

  // OPEN EPOCHS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        epoch[s] <= '0;
      end else if (epoch_step[0][s] || epoch_step[1][s] || epoch_step[2][s] || epoch_step[3][s]) begin
        epoch[s] <= epoch[s] + 8'd1;
      end
    end
  end

  // LOOKUP ANSWERS
  // A slice has at most one lookup in the first stage, so its answer never meets another.
  // The answer is held one more cycle to reach the slice three cycles after its slot,
  // as a verdict does.
  logic [3:0]      answer_here [4];  // [s][b]
  logic [3:0][1:0] answer_kind;     // [b]
  logic [3:0][7:0] answer_flow;
  logic [3:0][7:0] answer_epoch;

  for (genvar b = 0; b < 4; b++) begin : gen_answer
    always_comb begin
      if (!stage_open[b]) begin
        answer_kind[b]  = phb_pkg::ANSWER_NEW;
        answer_flow[b]  = stage_flow[b];
        answer_epoch[b] = stage_epoch[b];
      end else begin
        answer_kind[b]  = (bank_rdata[b][1:0] == stage_slice[b]) ? phb_pkg::ANSWER_HIT : phb_pkg::ANSWER_MISMATCH;
        answer_flow[b]  = bank_rdata[b][9:2];
        answer_epoch[b] = bank_rdata[b][17:10];
      end
    end
    for (genvar s = 0; s < 4; s++) begin : gen_here
      assign answer_here[s][b] = (stage_kind[b] == STAGE_LOOKUP) & (stage_slice[b] == 2'(s));
    end
  end

  logic [3:0]      held_valid;
  logic [3:0][1:0] held_id;
  logic [3:0][1:0] held_kind;
  logic [3:0][7:0] held_flow;
  logic [3:0][7:0] held_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      resp_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        held_valid[s] <= |answer_here[s];
      end
      resp_valid <= held_valid;
    end
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (answer_here[s][b]) begin
          held_id[s]    <= stage_id[b];
          held_kind[s]  <= answer_kind[b];
          held_flow[s]  <= answer_flow[b];
          held_epoch[s] <= answer_epoch[b];
        end
      end
    end
    resp_id    <= held_id;
    resp_kind  <= held_kind;
    resp_flow  <= held_flow;
    resp_epoch <= held_epoch;
  end

  always_comb begin
    count_new      = '0;
    count_hit      = '0;
    count_mismatch = '0;
    for (int b = 0; b < 4; b++) begin
      if (stage_kind[b] == STAGE_LOOKUP) begin
        count_new      = count_new + {2'd0, answer_kind[b] == phb_pkg::ANSWER_NEW};
        count_hit      = count_hit + {2'd0, answer_kind[b] == phb_pkg::ANSWER_HIT};
        count_mismatch = count_mismatch + {2'd0, answer_kind[b] == phb_pkg::ANSWER_MISMATCH};
      end
    end
  end

  // REGISTER ACCESS RESULT
  always_comb begin
    entry_done  = 1'b0;
    entry_word  = '0;
    entry_state = '0;
    for (int b = 0; b < 4; b++) begin
      if (stage_kind[b] == STAGE_ENTRY) begin
        entry_done  = 1'b1;
        entry_word  = bank_rdata[b];
        entry_state = {stage_ruled[b], stage_open[b]};
      end
    end
  end

endmodule
