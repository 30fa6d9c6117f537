// One slice of the packet hold buffer, from the ingress pins to the egress pins.
module phb_slice
  import phb_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // INGRESS
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic [DATA_W-1:0]    in_tdata,
  input  logic [KEEP_W-1:0]    in_tkeep,
  input  logic                 in_tlast,
  input  logic [TAG_W-1:0]     in_tuser,

  // EGRESS
  output logic                 out_tvalid,
  input  logic                 out_tready,
  output logic [DATA_W-1:0]    out_tdata,
  output logic [KEEP_W-1:0]    out_tkeep,
  output logic                 out_tlast,
  output logic [TAG_W-1:0]     out_tuser,

  // CONTEXT LOOKUP
  output logic                 ctx_lookup_valid,
  input  logic                 ctx_lookup_ready,
  output logic [LOOKUP_ID_W-1:0] ctx_lookup_id,
  output logic [TAG_W-1:0]     ctx_lookup_tag,
  output logic [FLOW_W-1:0]    ctx_lookup_flow,
  input  logic                 ctx_resp_valid,
  input  logic [LOOKUP_ID_W-1:0] ctx_resp_id,
  input  logic [1:0]           ctx_resp_kind,
  input  logic [FLOW_W-1:0]    ctx_resp_flow,
  input  logic [EPOCH_W-1:0]   ctx_resp_epoch,
  output logic                 ctx_close_valid,
  output logic [TAG_W-1:0]     ctx_close_tag,

  // DISPATCHED VERDICTS
  input  logic                 vd_valid,
  input  logic [TAG_W-1:0]     vd_tag,
  input  logic [FLOW_W-1:0]    vd_flow,
  input  logic [EPOCH_W-1:0]   vd_epoch,
  input  logic [1:0]           vd_action,
  input  logic [LENGTH_W-1:0]  vd_length,
  output logic                 vd_credit,

  // EVENTS AND OCCUPANCY
  output logic                 evt_packet_in,
  output logic                 evt_packet_forward,
  output logic                 evt_packet_truncate,
  output logic                 evt_packet_drop,
  output logic                 evt_packet_mismatch,
  output logic                 evt_packet_oversize,
  output logic                 evt_verdict_stale,
  output logic                 evt_verdict_empty,
  output logic [8:0]           evt_cells_used,
  output logic [8:0]           evt_flows_used,

  // STATIC SETTINGS
  input  logic                 cfg_ingress_enable,
  input  logic                 cfg_egress_enable,

  // MEMORY BIST
  input  logic                 bist_mode,
  input  logic                 bist_clear,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_pattern,
  output logic [10:0]          bist_fail,

  // SCAN
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,             // read by the scan flow only
  input  logic [7:0]           scan_in,               // stitched by the scan flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  localparam int NUM_CELLS = 32 * NUM_BANKS;

  // SLICE RESET
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // INPUT REGISTERS
  logic                   vd_valid_q;
  logic [TAG_W-1:0]       vd_tag_q;
  logic [FLOW_W-1:0]      vd_flow_q;
  logic [EPOCH_W-1:0]     vd_epoch_q;
  logic [1:0]             vd_action_q;
  logic [LENGTH_W-1:0]    vd_length_q;
  logic                   resp_valid_q;
  logic [LOOKUP_ID_W-1:0] resp_id_q;
  logic [1:0]             resp_kind_q;
  logic [FLOW_W-1:0]      resp_flow_q;
  logic [EPOCH_W-1:0]     resp_epoch_q;
  logic                   ingress_enable_q;
  logic                   egress_enable_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      vd_valid_q       <= 1'b0;
      resp_valid_q     <= 1'b0;
      ingress_enable_q <= 1'b0;
      egress_enable_q  <= 1'b0;
    end else begin
      vd_valid_q       <= vd_valid;
      resp_valid_q     <= ctx_resp_valid;
      ingress_enable_q <= cfg_ingress_enable;
      egress_enable_q  <= cfg_egress_enable;
    end
    vd_tag_q     <= vd_tag;
    vd_flow_q    <= vd_flow;
    vd_epoch_q   <= vd_epoch;
    vd_action_q  <= vd_action;
    vd_length_q  <= vd_length;
    resp_id_q    <= ctx_resp_id;
    resp_kind_q  <= ctx_resp_kind;
    resp_flow_q  <= ctx_resp_flow;
    resp_epoch_q <= ctx_resp_epoch;
  end

  // INGRESS
  logic              head_valid;
  logic [DATA_W-1:0] head_data;
  logic              head_last;
  logic [3:0]        head_bytes;
  logic [TAG_W-1:0]  head_tag;
  logic              head_pop;

  phb_slice_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ingress_enable (ingress_enable_q),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last      (head_last),
    .head_bytes     (head_bytes),
    .head_tag       (head_tag),
    .head_pop       (head_pop)
  );

  // CELL ALLOCATOR
  logic       offer_valid;
  logic [7:0] offer_cell;
  logic       take;
  logic       free_stream_valid;
  logic [7:0] free_stream_cell;
  logic       free_drop_valid;
  logic [7:0] free_drop_cell;

  phb_slice_alloc #(
    .NUM_CELLS (NUM_CELLS)
  ) u_alloc (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .offer_valid       (offer_valid),
    .offer_cell        (offer_cell),
    .take              (take),
    .free_stream_valid (free_stream_valid),
    .free_stream_cell  (free_stream_cell),
    .free_drop_valid   (free_drop_valid),
    .free_drop_cell    (free_drop_cell),
    .cells_used        (evt_cells_used)
  );

  // RECEPTION
  logic                    cand_valid;
  logic [FLOW_W-1:0]       cand_flow;
  logic                    cand_take;
  logic                    cand_return;
  logic [FLOW_W-1:0]       cand_return_flow;
  logic                    write_valid;
  logic [2:0]              write_bank;
  logic [7:0]              write_row;
  logic [1:0]              write_slot;
  logic [DATA_W-1:0]       write_data;
  logic                    hold_valid;
  logic [2:0]              hold_bank;
  logic [1:0]              hold_slot;
  logic                    link_write_valid;
  logic                    link_write_ready;
  logic [7:0]              link_write_cell;
  logic [31:0]             link_write_word;
  logic [3:0]              slot_busy;
  logic [3:0]              slot_answered;
  logic [3:0][TAG_W-1:0]   slot_tag;
  logic [3:0][FLOW_W-1:0]  slot_flow;
  logic [3:0][EPOCH_W-1:0] slot_epoch;
  logic [3:0]              slot_armed;
  logic                    arm_valid;
  logic [3:0]              arm_mask;
  logic [1:0]              arm_action;
  logic [LENGTH_W-1:0]     arm_length;
  logic                    join_valid;
  logic                    join_ready;
  logic [1:0]              join_slot;
  logic [1:0]              join_kind;
  logic [FLOW_W-1:0]       join_flow;
  logic [TAG_W-1:0]        join_tag;
  logic [EPOCH_W-1:0]      join_epoch;
  logic [7:0]              join_first_cell;
  logic [2:0]              join_first_bank;
  logic [7:0]              join_last_cell;
  logic [6:0]              join_last_bytes;
  logic [2:0]              join_last_bank;
  logic                    join_armed;
  logic [1:0]              join_action;
  logic [LENGTH_W-1:0]     join_length;
  logic                    join_behind;
  logic [FLOW_W-1:0]       join_spare;
  logic                    resp_behind;

  phb_slice_reception #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reception (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_last           (head_last),
    .head_bytes          (head_bytes),
    .head_tag            (head_tag),
    .head_pop            (head_pop),
    .offer_valid         (offer_valid),
    .offer_cell          (offer_cell),
    .take                (take),
    .cand_valid          (cand_valid),
    .cand_flow           (cand_flow),
    .cand_take           (cand_take),
    .cand_return         (cand_return),
    .cand_return_flow    (cand_return_flow),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_row           (write_row),
    .write_slot          (write_slot),
    .write_data          (write_data),
    .hold_valid          (hold_valid),
    .hold_bank           (hold_bank),
    .hold_slot           (hold_slot),
    .ctx_lookup_valid    (ctx_lookup_valid),
    .ctx_lookup_ready    (ctx_lookup_ready),
    .ctx_lookup_id       (ctx_lookup_id),
    .ctx_lookup_tag      (ctx_lookup_tag),
    .ctx_lookup_flow     (ctx_lookup_flow),
    .resp_valid          (resp_valid_q),
    .resp_id             (resp_id_q),
    .resp_kind           (resp_kind_q),
    .resp_flow           (resp_flow_q),
    .resp_epoch          (resp_epoch_q),
    .resp_behind         (resp_behind),
    .link_write_valid    (link_write_valid),
    .link_write_ready    (link_write_ready),
    .link_write_cell     (link_write_cell),
    .link_write_word     (link_write_word),
    .slot_busy           (slot_busy),
    .slot_answered       (slot_answered),
    .slot_tag            (slot_tag),
    .slot_flow           (slot_flow),
    .slot_epoch          (slot_epoch),
    .slot_armed          (slot_armed),
    .arm_valid           (arm_valid),
    .arm_mask            (arm_mask),
    .arm_action          (arm_action),
    .arm_length          (arm_length),
    .join_valid          (join_valid),
    .join_ready          (join_ready),
    .join_slot           (join_slot),
    .join_kind           (join_kind),
    .join_flow           (join_flow),
    .join_tag            (join_tag),
    .join_epoch          (join_epoch),
    .join_first_cell     (join_first_cell),
    .join_first_bank     (join_first_bank),
    .join_last_cell      (join_last_cell),
    .join_last_bytes     (join_last_bytes),
    .join_last_bank      (join_last_bank),
    .join_armed          (join_armed),
    .join_action         (join_action),
    .join_length         (join_length),
    .join_behind         (join_behind),
    .join_spare          (join_spare),
    .evt_packet_mismatch (evt_packet_mismatch),
    .evt_packet_oversize (evt_packet_oversize)
  );

  // DATA BANKS
  logic                             read_ready;
  logic                             read_valid;
  logic                             read_issue;
  logic [7:0]                       read_cell;
  logic [2:0]                       read_beat;
  logic [2:0]                       read_start_bank;
  logic [2:0]                       read_bank;
  logic [4:0]                       read_bytes;
  logic                             read_last;
  logic [TAG_W-1:0]                 read_tag;
  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata;

  assign read_issue = read_valid & read_ready;

  phb_slice_bank_write #(
    .NUM_BANKS (NUM_BANKS)
  ) u_banks (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .hold_valid      (hold_valid),
    .hold_bank       (hold_bank),
    .hold_slot       (hold_slot),
    .read_issue      (read_issue),
    .read_cell       (read_cell),
    .read_beat       (read_beat),
    .read_start_bank (read_start_bank),
    .read_bank       (read_bank),
    .bank_rdata      (bank_rdata),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_fail       (bist_fail[NUM_BANKS-1:0])
  );

  if (NUM_BANKS < 8) begin : g_no_bank
    assign bist_fail[7:NUM_BANKS] = '0;
  end

  // EGRESS
  phb_slice_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_egress (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .egress_enable (egress_enable_q),
    .read_ready    (read_ready),
    .read_issue    (read_issue),
    .read_bank     (read_bank),
    .read_bytes    (read_bytes),
    .read_last     (read_last),
    .read_tag      (read_tag),
    .bank_rdata    (bank_rdata),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser)
  );

  // CONTROL
  phb_slice_control #(
    .NUM_BANKS (NUM_BANKS)
  ) u_control (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cand_valid          (cand_valid),
    .cand_flow           (cand_flow),
    .cand_take           (cand_take),
    .cand_return         (cand_return),
    .cand_return_flow    (cand_return_flow),
    .slot_busy           (slot_busy),
    .slot_answered       (slot_answered),
    .slot_tag            (slot_tag),
    .slot_flow           (slot_flow),
    .slot_epoch          (slot_epoch),
    .slot_armed          (slot_armed),
    .arm_valid           (arm_valid),
    .arm_mask            (arm_mask),
    .arm_action          (arm_action),
    .arm_length          (arm_length),
    .join_valid          (join_valid),
    .join_ready          (join_ready),
    .join_slot           (join_slot),
    .join_kind           (join_kind),
    .join_flow           (join_flow),
    .join_tag            (join_tag),
    .join_epoch          (join_epoch),
    .join_first_cell     (join_first_cell),
    .join_first_bank     (join_first_bank),
    .join_last_cell      (join_last_cell),
    .join_last_bytes     (join_last_bytes),
    .join_last_bank      (join_last_bank),
    .join_armed          (join_armed),
    .join_action         (join_action),
    .join_length         (join_length),
    .join_behind         (join_behind),
    .join_spare          (join_spare),
    .link_write_valid    (link_write_valid),
    .link_write_ready    (link_write_ready),
    .link_write_cell     (link_write_cell),
    .link_write_word     (link_write_word),
    .free_stream_valid   (free_stream_valid),
    .free_stream_cell    (free_stream_cell),
    .free_drop_valid     (free_drop_valid),
    .free_drop_cell      (free_drop_cell),
    .read_ready          (read_ready),
    .read_valid          (read_valid),
    .read_cell           (read_cell),
    .read_beat           (read_beat),
    .read_start_bank     (read_start_bank),
    .read_bytes          (read_bytes),
    .read_last           (read_last),
    .read_tag            (read_tag),
    .vd_valid            (vd_valid_q),
    .vd_tag              (vd_tag_q),
    .vd_flow             (vd_flow_q),
    .vd_epoch            (vd_epoch_q),
    .vd_action           (vd_action_q),
    .vd_length           (vd_length_q),
    .vd_credit           (vd_credit),
    .answer_valid        (resp_valid_q),
    .answer_new          (resp_valid_q & resp_kind_q == ANSWER_NEW),
    .answer_hit          (resp_valid_q & resp_kind_q == ANSWER_HIT),
    .answer_slot         (resp_id_q),
    .answer_flow         (resp_flow_q),
    .answer_behind       (resp_behind),
    .ctx_close_valid     (ctx_close_valid),
    .ctx_close_tag       (ctx_close_tag),
    .evt_packet_in       (evt_packet_in),
    .evt_packet_forward  (evt_packet_forward),
    .evt_packet_truncate (evt_packet_truncate),
    .evt_packet_drop     (evt_packet_drop),
    .evt_verdict_stale   (evt_verdict_stale),
    .evt_verdict_empty   (evt_verdict_empty),
    .evt_flows_used      (evt_flows_used),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_fail           (bist_fail[10:8])
  );

  // SCAN
  // Tied low here, because the flow stitches the chains.
  assign scan_out = '0;

endmodule
