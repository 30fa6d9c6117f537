// Verdict port: skid register, per-bank verdict queues, dispatch and credits.
module phb_top_verdict (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // VERDICT PORT
  input  logic             vd_valid,
  output logic             vd_ready,
  input  logic [25:0]      vd_data,

  // LOOKUPS WAITING AT THE BANKS
  input  logic [3:0]       lookup_held,
  input  logic [3:0]       lookup_take,

  // BANK QUEUE HEADS
  output logic [3:0]       queue_valid,
  output logic [3:0][7:0]  queue_row,
  output logic [3:0][3:0]  queue_before,
  output logic [3:0][1:0]  queue_action,
  output logic [3:0][13:0] queue_length,
  input  logic [3:0]       queue_pop,

  // DIRECTORY READ
  input  logic             read_valid,
  input  logic [1:0]       read_slice,
  input  logic [9:0]       read_tag,
  input  logic [7:0]       read_flow,
  input  logic [7:0]       read_epoch,
  input  logic [1:0]       read_action,
  input  logic [13:0]      read_length,
  input  logic [3:0]       verdict_idle,
  input  logic [3:0]       issue_cancel,
  input  logic             timeout_issue,
  output logic             issue_room,

  // SLICE DISPATCH
  output logic [3:0]       dispatch_valid,
  output logic [3:0][9:0]  dispatch_tag,
  output logic [3:0][7:0]  dispatch_flow,
  output logic [3:0][7:0]  dispatch_epoch,
  output logic [3:0][1:0]  dispatch_action,
  output logic [3:0][13:0] dispatch_length,
  input  logic [3:0]       credit_return,

  // EVENTS
  output logic             event_accepted,
  output logic             event_reserved
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDITS     = 16;

  // SKID REGISTER
  // Every word taken at the port is registered before it is decoded. A word
  // with the reserved action stays in the skid register for one cycle and goes
  // no further. The word is loaded in every cycle and only read while
  // skid_valid is set, so vd_valid, at the end of the channel wire, steers
  // three flops and no load enable.
  logic        take;
  logic        reserved;
  logic        skid_valid;
  logic        skid_accept;
  logic [9:0]  skid_tag;
  logic [1:0]  skid_action;
  logic [13:0] skid_length;
  logic [3:0]  skid_before;

  assign take        = vd_valid & vd_ready;
  assign reserved    = vd_data[11:10] == 2'd3;
  assign skid_accept = skid_valid & (skid_action != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid     <= 1'b0;
      event_accepted <= 1'b0;
      event_reserved <= 1'b0;
    end else begin
      skid_valid     <= take;
      event_accepted <= take;
      event_reserved <= take & reserved;
    end
    skid_tag    <= vd_data[9:0];
    skid_action <= vd_data[11:10];
    skid_length <= vd_data[25:12];
  end

  // ARRIVAL ORDER AGAINST LOOKUPS
  // before[s] is set when the verdict reached its bank ahead of the lookup now waiting in
  // slice s's register. A lookup taken in the same cycle goes after the verdict. The bit
  // is a don't-care while that register is empty.
  always_ff @(posedge clk) begin
    skid_before <= lookup_take | ~lookup_held;
  end

  // BANK QUEUES
  // The skid entry is offered to an idle bank directly, so an uncontended verdict
  // reaches the bank address in the cycle after it is accepted.
  typedef struct packed {
    logic [7:0]  row;
    logic [1:0]  action;
    logic [13:0] length;
  } queue_entry_t;

  queue_entry_t                          skid_entry;
  queue_entry_t [3:0][QUEUE_DEPTH-1:0]   queue_store;
  queue_entry_t [3:0]                    queue_head;
  logic [3:0][1:0]                       queue_read;
  logic [3:0][1:0]                       queue_write;
  logic [3:0][2:0]                       queue_count;
  logic [3:0][2:0]                       queue_count_next;
  logic [3:0]                            queue_push;
  logic [3:0]                            queue_pull;
  logic [3:0]                            skid_here;
  logic [3:0][QUEUE_DEPTH-1:0][3:0]      queue_store_before;

  assign skid_entry = {skid_tag[9:2], skid_action, skid_length};

  for (genvar b = 0; b < 4; b++) begin : gen_queue
    assign skid_here[b]  = skid_accept & (skid_tag[1:0] == 2'(b));
    assign queue_head[b] = (queue_count[b] != 3'd0) ? queue_store[b][queue_read[b]] : skid_entry;

    assign queue_valid[b]  = (queue_count[b] != 3'd0) | skid_here[b];
    assign queue_row[b]    = queue_head[b].row;
    assign queue_before[b] = (queue_count[b] != 3'd0) ? queue_store_before[b][queue_read[b]] : skid_before;
    assign queue_action[b] = queue_head[b].action;
    assign queue_length[b] = queue_head[b].length;

    assign queue_pull[b] = queue_pop[b] & (queue_count[b] != 3'd0);
    assign queue_push[b] = skid_here[b] & ~(queue_pop[b] & (queue_count[b] == 3'd0));

    assign queue_count_next[b] = queue_count[b] + {2'd0, queue_push[b]} - {2'd0, queue_pull[b]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read[b]  <= '0;
        queue_write[b] <= '0;
        queue_count[b] <= '0;
      end else begin
        queue_read[b]  <= queue_read[b] + {1'b0, queue_pull[b]};
        queue_write[b] <= queue_write[b] + {1'b0, queue_push[b]};
        queue_count[b] <= queue_count_next[b];
      end
    end

    // QUEUE STORAGE
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
      logic         entry_enable;
      logic         entry_clk;
      queue_entry_t entry;

      assign entry_enable = (queue_push[b] & (queue_write[b] == 2'(e))) | ~rst_n;

      phb_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= skid_entry;
      end

      assign queue_store[b][e] = entry;

      // Order bits change with every lookup taken, so they stay outside the gate.
      always_ff @(posedge clk) begin
        if (queue_push[b] && (queue_write[b] == 2'(e))) begin
          queue_store_before[b][e] <= skid_before | lookup_take;
        end else begin
          queue_store_before[b][e] <= queue_store_before[b][e] | lookup_take;
        end
      end
    end
  end

  // DISPATCH
  // Every verdict reaches its slice three cycles after its bank slot, as every answer
  // does, so a slice sees answers and verdicts of one tag in bank order. No credit check
  // is needed here, because every accepted verdict already holds a credit at every slice.
  logic [3:0] dispatch_select;

  for (genvar s = 0; s < 4; s++) begin : gen_dispatch
    assign dispatch_select[s] = read_valid & (read_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= dispatch_select;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_dispatch_data
    logic dispatch_enable;
    logic dispatch_clk;

    assign dispatch_enable = dispatch_select[s] | ~rst_n;

    phb_clock_gate u_gate (
      .clk         (clk),
      .enable      (dispatch_enable),
      .test_enable (test_enable),
      .gated_clk   (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      dispatch_tag[s]    <= read_tag;
      dispatch_flow[s]   <= read_flow;
      dispatch_epoch[s]  <= read_epoch;
      dispatch_action[s] <= read_action;
      dispatch_length[s] <= read_length;
    end
  end

  // CREDITS AND VERDICTS IN FLIGHT
  // In flight counts verdicts from acceptance, or from a timeout issue, to dispatch or
  // discard. Their slices are not known until the directory read, so each one is held
  // against every slice's credit.
  logic [3:0]      credit_return_q;
  logic [3:0][4:0] credit;
  logic [3:0][4:0] credit_next;
  logic [4:0]      in_flight;
  logic [4:0]      in_flight_base;
  logic            dispatch_any;
  logic [2:0]      idle_count;
  logic [5:1]      room_by;
  logic            queues_open;
  logic            port_room;
  logic            scan_room;

  always_comb begin
    idle_count = '0;
    for (int b = 0; b < 4; b++) begin
      idle_count = idle_count + {2'd0, verdict_idle[b] | issue_cancel[b]};
    end
  end

  assign dispatch_any   = |dispatch_select;
  assign in_flight_base = in_flight - {4'd0, dispatch_any} - {2'd0, idle_count};

  // room_by[n]: every slice has n credits beyond the verdicts in flight, not counting a
  // timeout issue in this cycle or a port verdict in the skid register.
  always_comb begin
    room_by = '1;
    for (int s = 0; s < 4; s++) begin
      credit_next[s] = credit[s] - {4'd0, dispatch_select[s]} + {4'd0, credit_return_q[s]};
      for (int n = 1; n <= 5; n++) begin
        room_by[n] = room_by[n] & (credit_next[s] >= in_flight_base + 5'(n));
      end
    end
  end

  always_comb begin
    queues_open = 1'b1;
    for (int b = 0; b < 4; b++) begin
      queues_open = queues_open & (queue_count_next[b] <= 3'(QUEUE_DEPTH - 2));
    end
  end

  // The port needs one credit beyond those in flight, a timeout issue two, so both can
  // go in one cycle. A word taken at the port in this cycle is counted in flight only
  // from the skid register, so one credit more is kept for it whenever the port is ready.
  // vd_ready thus comes from registers alone: the port's inputs reach no part of it.
  // The issue arrives late, so it and the skid word only steer the muxes.
  always_comb begin
    case ({timeout_issue, skid_accept, vd_ready})
      3'b000:  port_room = room_by[1];
      3'b001:  port_room = room_by[2];
      3'b010:  port_room = room_by[2];
      3'b100:  port_room = room_by[2];
      3'b011:  port_room = room_by[3];
      3'b101:  port_room = room_by[3];
      3'b110:  port_room = room_by[3];
      default: port_room = room_by[4];
    endcase
    case ({timeout_issue, skid_accept, vd_ready})
      3'b000:  scan_room = room_by[2];
      3'b001:  scan_room = room_by[3];
      3'b010:  scan_room = room_by[3];
      3'b100:  scan_room = room_by[3];
      3'b011:  scan_room = room_by[4];
      3'b101:  scan_room = room_by[4];
      3'b110:  scan_room = room_by[4];
      default: scan_room = room_by[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      credit          <= {4{5'(CREDITS)}};
      in_flight       <= '0;
      issue_room      <= 1'b0;
      vd_ready        <= 1'b0;
    end else begin
      credit_return_q <= credit_return;
      credit          <= credit_next;
      in_flight       <= in_flight_base + {4'd0, skid_accept} + {4'd0, timeout_issue};
      issue_room      <= scan_room;
      vd_ready        <= port_room & queues_open;
    end
  end

endmodule
