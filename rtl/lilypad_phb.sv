// Top of the packet hold buffer: four slices, the context directory and the control units.
module lilypad_phb (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // INGRESS
  input  logic [3:0]   in_tvalid,
  output logic [3:0]   in_tready,
  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tkeep,
  input  logic [3:0]   in_tlast,
  input  logic [39:0]  in_tuser,

  // EGRESS
  output logic [3:0]   out_tvalid,
  input  logic [3:0]   out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic [3:0]   out_tlast,
  output logic [39:0]  out_tuser,

  // VERDICTS
  input  logic         vd_valid,
  output logic         vd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  vd_data,          // bits 31:26 reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,          // bits 3:0 reach the top's chains at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // RESETS
  logic       core_rst_n;
  logic       func_rst_n;
  logic       reg_rst_n;
  logic       reg_core_rst_n;
  logic [3:0] slice_rst_n;
  logic       bist_hold;

  phb_top_reset u_reset (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .bist_hold      (bist_hold),
    .core_rst_n     (core_rst_n),
    .func_rst_n     (func_rst_n),
    .reg_rst_n      (reg_rst_n),
    .reg_core_rst_n (reg_core_rst_n),
    .slice_rst_n    (slice_rst_n)
  );

  // SLICE SIGNALS
  logic [3:0]        lookup_valid;
  logic [3:0]        lookup_ready;
  logic [3:0][1:0]   lookup_id;
  logic [3:0][9:0]   lookup_tag;
  logic [3:0][7:0]   lookup_flow;
  logic [3:0]        resp_valid;
  logic [3:0][1:0]   resp_id;
  logic [3:0][1:0]   resp_kind;
  logic [3:0][7:0]   resp_flow;
  logic [3:0][7:0]   resp_epoch;
  logic [3:0]        close_valid;
  logic [3:0][9:0]   close_tag;
  logic [3:0]        dispatch_valid;
  logic [3:0][9:0]   dispatch_tag;
  logic [3:0][7:0]   dispatch_flow;
  logic [3:0][7:0]   dispatch_epoch;
  logic [3:0][1:0]   dispatch_action;
  logic [3:0][13:0]  dispatch_length;
  logic [3:0]        credit_return;
  logic [3:0][7:0]   slice_event;
  logic [3:0][8:0]   cells_used;
  logic [3:0][8:0]   flows_used;
  logic [3:0][10:0]  slice_bist_fail;
  logic              ingress_enable;
  logic              egress_enable;
  logic              bist_mode;
  logic              bist_clear;
  logic              bist_valid;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic              bist_pattern;

  // SLICES
  phb_slice u_slice0 (
    .clk_core            (clk_core),
    .rst_core_n          (slice_rst_n[0]),
    .in_tvalid           (in_tvalid[0]),
    .in_tready           (in_tready[0]),
    .in_tdata            (in_tdata[0*128 +: 128]),
    .in_tkeep            (in_tkeep[0*16 +: 16]),
    .in_tlast            (in_tlast[0]),
    .in_tuser            (in_tuser[0*10 +: 10]),
    .out_tvalid          (out_tvalid[0]),
    .out_tready          (out_tready[0]),
    .out_tdata           (out_tdata[0*128 +: 128]),
    .out_tkeep           (out_tkeep[0*16 +: 16]),
    .out_tlast           (out_tlast[0]),
    .out_tuser           (out_tuser[0*10 +: 10]),
    .ctx_lookup_valid    (lookup_valid[0]),
    .ctx_lookup_ready    (lookup_ready[0]),
    .ctx_lookup_id       (lookup_id[0]),
    .ctx_lookup_tag      (lookup_tag[0]),
    .ctx_lookup_flow     (lookup_flow[0]),
    .ctx_resp_valid      (resp_valid[0]),
    .ctx_resp_id         (resp_id[0]),
    .ctx_resp_kind       (resp_kind[0]),
    .ctx_resp_flow       (resp_flow[0]),
    .ctx_resp_epoch      (resp_epoch[0]),
    .ctx_close_valid     (close_valid[0]),
    .ctx_close_tag       (close_tag[0]),
    .vd_valid            (dispatch_valid[0]),
    .vd_tag              (dispatch_tag[0]),
    .vd_flow             (dispatch_flow[0]),
    .vd_epoch            (dispatch_epoch[0]),
    .vd_action           (dispatch_action[0]),
    .vd_length           (dispatch_length[0]),
    .vd_credit           (credit_return[0]),
    .evt_packet_in       (slice_event[0][0]),
    .evt_packet_forward  (slice_event[0][1]),
    .evt_packet_truncate (slice_event[0][2]),
    .evt_packet_drop     (slice_event[0][3]),
    .evt_packet_mismatch (slice_event[0][4]),
    .evt_packet_oversize (slice_event[0][5]),
    .evt_verdict_stale   (slice_event[0][6]),
    .evt_verdict_empty   (slice_event[0][7]),
    .evt_cells_used      (cells_used[0]),
    .evt_flows_used      (flows_used[0]),
    .cfg_ingress_enable  (ingress_enable),
    .cfg_egress_enable   (egress_enable),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_fail           (slice_bist_fail[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4+8*0 +: 8]),
    .scan_out            (scan_out[4+8*0 +: 8])
  );

  phb_slice u_slice1 (
    .clk_core            (clk_core),
    .rst_core_n          (slice_rst_n[1]),
    .in_tvalid           (in_tvalid[1]),
    .in_tready           (in_tready[1]),
    .in_tdata            (in_tdata[1*128 +: 128]),
    .in_tkeep            (in_tkeep[1*16 +: 16]),
    .in_tlast            (in_tlast[1]),
    .in_tuser            (in_tuser[1*10 +: 10]),
    .out_tvalid          (out_tvalid[1]),
    .out_tready          (out_tready[1]),
    .out_tdata           (out_tdata[1*128 +: 128]),
    .out_tkeep           (out_tkeep[1*16 +: 16]),
    .out_tlast           (out_tlast[1]),
    .out_tuser           (out_tuser[1*10 +: 10]),
    .ctx_lookup_valid    (lookup_valid[1]),
    .ctx_lookup_ready    (lookup_ready[1]),
    .ctx_lookup_id       (lookup_id[1]),
    .ctx_lookup_tag      (lookup_tag[1]),
    .ctx_lookup_flow     (lookup_flow[1]),
    .ctx_resp_valid      (resp_valid[1]),
    .ctx_resp_id         (resp_id[1]),
    .ctx_resp_kind       (resp_kind[1]),
    .ctx_resp_flow       (resp_flow[1]),
    .ctx_resp_epoch      (resp_epoch[1]),
    .ctx_close_valid     (close_valid[1]),
    .ctx_close_tag       (close_tag[1]),
    .vd_valid            (dispatch_valid[1]),
    .vd_tag              (dispatch_tag[1]),
    .vd_flow             (dispatch_flow[1]),
    .vd_epoch            (dispatch_epoch[1]),
    .vd_action           (dispatch_action[1]),
    .vd_length           (dispatch_length[1]),
    .vd_credit           (credit_return[1]),
    .evt_packet_in       (slice_event[1][0]),
    .evt_packet_forward  (slice_event[1][1]),
    .evt_packet_truncate (slice_event[1][2]),
    .evt_packet_drop     (slice_event[1][3]),
    .evt_packet_mismatch (slice_event[1][4]),
    .evt_packet_oversize (slice_event[1][5]),
    .evt_verdict_stale   (slice_event[1][6]),
    .evt_verdict_empty   (slice_event[1][7]),
    .evt_cells_used      (cells_used[1]),
    .evt_flows_used      (flows_used[1]),
    .cfg_ingress_enable  (ingress_enable),
    .cfg_egress_enable   (egress_enable),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_fail           (slice_bist_fail[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4+8*1 +: 8]),
    .scan_out            (scan_out[4+8*1 +: 8])
  );

  phb_slice u_slice2 (
    .clk_core            (clk_core),
    .rst_core_n          (slice_rst_n[2]),
    .in_tvalid           (in_tvalid[2]),
    .in_tready           (in_tready[2]),
    .in_tdata            (in_tdata[2*128 +: 128]),
    .in_tkeep            (in_tkeep[2*16 +: 16]),
    .in_tlast            (in_tlast[2]),
    .in_tuser            (in_tuser[2*10 +: 10]),
    .out_tvalid          (out_tvalid[2]),
    .out_tready          (out_tready[2]),
    .out_tdata           (out_tdata[2*128 +: 128]),
    .out_tkeep           (out_tkeep[2*16 +: 16]),
    .out_tlast           (out_tlast[2]),
    .out_tuser           (out_tuser[2*10 +: 10]),
    .ctx_lookup_valid    (lookup_valid[2]),
    .ctx_lookup_ready    (lookup_ready[2]),
    .ctx_lookup_id       (lookup_id[2]),
    .ctx_lookup_tag      (lookup_tag[2]),
    .ctx_lookup_flow     (lookup_flow[2]),
    .ctx_resp_valid      (resp_valid[2]),
    .ctx_resp_id         (resp_id[2]),
    .ctx_resp_kind       (resp_kind[2]),
    .ctx_resp_flow       (resp_flow[2]),
    .ctx_resp_epoch      (resp_epoch[2]),
    .ctx_close_valid     (close_valid[2]),
    .ctx_close_tag       (close_tag[2]),
    .vd_valid            (dispatch_valid[2]),
    .vd_tag              (dispatch_tag[2]),
    .vd_flow             (dispatch_flow[2]),
    .vd_epoch            (dispatch_epoch[2]),
    .vd_action           (dispatch_action[2]),
    .vd_length           (dispatch_length[2]),
    .vd_credit           (credit_return[2]),
    .evt_packet_in       (slice_event[2][0]),
    .evt_packet_forward  (slice_event[2][1]),
    .evt_packet_truncate (slice_event[2][2]),
    .evt_packet_drop     (slice_event[2][3]),
    .evt_packet_mismatch (slice_event[2][4]),
    .evt_packet_oversize (slice_event[2][5]),
    .evt_verdict_stale   (slice_event[2][6]),
    .evt_verdict_empty   (slice_event[2][7]),
    .evt_cells_used      (cells_used[2]),
    .evt_flows_used      (flows_used[2]),
    .cfg_ingress_enable  (ingress_enable),
    .cfg_egress_enable   (egress_enable),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_fail           (slice_bist_fail[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4+8*2 +: 8]),
    .scan_out            (scan_out[4+8*2 +: 8])
  );

  phb_slice u_slice3 (
    .clk_core            (clk_core),
    .rst_core_n          (slice_rst_n[3]),
    .in_tvalid           (in_tvalid[3]),
    .in_tready           (in_tready[3]),
    .in_tdata            (in_tdata[3*128 +: 128]),
    .in_tkeep            (in_tkeep[3*16 +: 16]),
    .in_tlast            (in_tlast[3]),
    .in_tuser            (in_tuser[3*10 +: 10]),
    .out_tvalid          (out_tvalid[3]),
    .out_tready          (out_tready[3]),
    .out_tdata           (out_tdata[3*128 +: 128]),
    .out_tkeep           (out_tkeep[3*16 +: 16]),
    .out_tlast           (out_tlast[3]),
    .out_tuser           (out_tuser[3*10 +: 10]),
    .ctx_lookup_valid    (lookup_valid[3]),
    .ctx_lookup_ready    (lookup_ready[3]),
    .ctx_lookup_id       (lookup_id[3]),
    .ctx_lookup_tag      (lookup_tag[3]),
    .ctx_lookup_flow     (lookup_flow[3]),
    .ctx_resp_valid      (resp_valid[3]),
    .ctx_resp_id         (resp_id[3]),
    .ctx_resp_kind       (resp_kind[3]),
    .ctx_resp_flow       (resp_flow[3]),
    .ctx_resp_epoch      (resp_epoch[3]),
    .ctx_close_valid     (close_valid[3]),
    .ctx_close_tag       (close_tag[3]),
    .vd_valid            (dispatch_valid[3]),
    .vd_tag              (dispatch_tag[3]),
    .vd_flow             (dispatch_flow[3]),
    .vd_epoch            (dispatch_epoch[3]),
    .vd_action           (dispatch_action[3]),
    .vd_length           (dispatch_length[3]),
    .vd_credit           (credit_return[3]),
    .evt_packet_in       (slice_event[3][0]),
    .evt_packet_forward  (slice_event[3][1]),
    .evt_packet_truncate (slice_event[3][2]),
    .evt_packet_drop     (slice_event[3][3]),
    .evt_packet_mismatch (slice_event[3][4]),
    .evt_packet_oversize (slice_event[3][5]),
    .evt_verdict_stale   (slice_event[3][6]),
    .evt_verdict_empty   (slice_event[3][7]),
    .evt_cells_used      (cells_used[3]),
    .evt_flows_used      (flows_used[3]),
    .cfg_ingress_enable  (ingress_enable),
    .cfg_egress_enable   (egress_enable),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_fail           (slice_bist_fail[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4+8*3 +: 8]),
    .scan_out            (scan_out[4+8*3 +: 8])
  );


  // TOP SCAN CHAINS
  // Stitched at scan insertion.
  assign scan_out[3:0] = 4'b0000;

  // TIME BASE
  logic [15:0] prescale;
  logic [11:0] stamp;

  phb_top_timebase u_timebase (
    .clk      (clk_core),
    .rst_n    (func_rst_n),
    .prescale (prescale),
    .stamp    (stamp)
  );

  // VERDICT PORT
  logic [3:0]        lookup_held;
  logic [3:0]        lookup_take;
  logic [3:0]        queue_valid;
  logic [3:0][7:0]   queue_row;
  logic [3:0][3:0]   queue_before;
  logic [3:0][1:0]   queue_action;
  logic [3:0][13:0]  queue_length;
  logic [3:0]        queue_pop;
  logic              read_valid;
  logic [1:0]        read_slice;
  logic [9:0]        read_tag;
  logic [7:0]        read_flow;
  logic [7:0]        read_epoch;
  logic [1:0]        read_action;
  logic [13:0]       read_length;
  logic [3:0]        verdict_idle;
  logic [3:0]        issue_cancel;
  logic              timeout_issue;
  logic              timeout_event;
  logic              issue_room;
  logic              verdict_ready;
  logic              verdict_accepted;
  logic              verdict_reserved;

  phb_top_verdict u_verdict (
    .clk             (clk_core),
    .rst_n           (func_rst_n),
    .test_enable     (scan_en),
    .vd_valid        (vd_valid),
    .vd_ready        (verdict_ready),
    .vd_data         (vd_data[25:0]),
    .lookup_held     (lookup_held),
    .lookup_take     (lookup_take),
    .queue_valid     (queue_valid),
    .queue_row       (queue_row),
    .queue_before    (queue_before),
    .queue_action    (queue_action),
    .queue_length    (queue_length),
    .queue_pop       (queue_pop),
    .read_valid      (read_valid),
    .read_slice      (read_slice),
    .read_tag        (read_tag),
    .read_flow       (read_flow),
    .read_epoch      (read_epoch),
    .read_action     (read_action),
    .read_length     (read_length),
    .verdict_idle    (verdict_idle),
    .issue_cancel    (issue_cancel),
    .timeout_issue   (timeout_issue),
    .issue_room      (issue_room),
    .dispatch_valid  (dispatch_valid),
    .dispatch_tag    (dispatch_tag),
    .dispatch_flow   (dispatch_flow),
    .dispatch_epoch  (dispatch_epoch),
    .dispatch_action (dispatch_action),
    .dispatch_length (dispatch_length),
    .credit_return   (credit_return),
    .event_accepted  (verdict_accepted),
    .event_reserved  (verdict_reserved)
  );

  // The port is gated directly by the reset, so it falls in the first cycle of reset.
  assign vd_ready = verdict_ready & func_rst_n;

  // CONTEXT DIRECTORY
  logic [10:0] timeout;
  logic [7:0]  default_action;
  logic [13:0] default_length;
  logic        entry_request;
  logic        entry_cancel;
  logic [9:0]  entry_tag;
  logic        entry_done;
  logic [31:0] entry_word;
  logic [1:0]  entry_state;
  logic [2:0]  count_new;
  logic [2:0]  count_hit;
  logic [2:0]  count_mismatch;
  logic [2:0]  count_close;
  logic [2:0]  count_idle;
  logic [3:0]  bank_bist_fail;

  phb_top_directory u_directory (
    .clk            (clk_core),
    .rst_n          (func_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_id      (lookup_id),
    .lookup_tag     (lookup_tag),
    .lookup_flow    (lookup_flow),
    .resp_valid     (resp_valid),
    .resp_id        (resp_id),
    .resp_kind      (resp_kind),
    .resp_flow      (resp_flow),
    .resp_epoch     (resp_epoch),
    .close_valid    (close_valid),
    .close_tag      (close_tag),
    .lookup_held    (lookup_held),
    .lookup_take    (lookup_take),
    .queue_valid    (queue_valid),
    .queue_row      (queue_row),
    .queue_before   (queue_before),
    .queue_action   (queue_action),
    .queue_length   (queue_length),
    .queue_pop      (queue_pop),
    .issue_room     (issue_room),
    .read_valid     (read_valid),
    .read_slice     (read_slice),
    .read_tag       (read_tag),
    .read_flow      (read_flow),
    .read_epoch     (read_epoch),
    .read_action    (read_action),
    .read_length    (read_length),
    .verdict_idle   (verdict_idle),
    .issue_cancel   (issue_cancel),
    .timeout_issue  (timeout_issue),
    .timeout_event  (timeout_event),
    .stamp          (stamp),
    .timeout        (timeout),
    .default_action (default_action),
    .default_length (default_length),
    .entry_request  (entry_request),
    .entry_cancel   (entry_cancel),
    .entry_tag      (entry_tag),
    .entry_done     (entry_done),
    .entry_word     (entry_word),
    .entry_state    (entry_state),
    .count_new      (count_new),
    .count_hit      (count_hit),
    .count_mismatch (count_mismatch),
    .count_close    (count_close),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_fail      (bank_bist_fail)
  );

  assign count_idle = 3'(verdict_idle[0]) + 3'(verdict_idle[1]) + 3'(verdict_idle[2]) + 3'(verdict_idle[3]);

  // REGISTER BRIDGE
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_err;
  logic        access_rst_n;

  phb_top_bridge u_bridge (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .clk_core       (clk_core),
    .reg_core_rst_n (reg_core_rst_n),
    .core_rst_n     (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_err     (access_err)
  );

  assign access_rst_n = reg_core_rst_n & core_rst_n;

  // REGISTER FILE
  logic             bist_start;
  logic             bist_running;
  logic             bist_done;
  logic             bist_failed;
  logic [3:0][10:0] slice_bist_fail_held;
  logic             counter_access;
  logic             counter_write;
  logic [5:0]       counter_index;
  logic [31:0]      counter_wdata;
  logic [31:0]      counter_rdata;

  phb_top_registers u_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .access_rst_n    (access_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_err      (access_err),
    .ingress_enable  (ingress_enable),
    .egress_enable   (egress_enable),
    .timeout         (timeout),
    .prescale        (prescale),
    .default_action  (default_action),
    .default_length  (default_length),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_failed),
    .slice_bist_fail (slice_bist_fail_held),
    .bank_bist_fail  (bank_bist_fail),
    .directory_held  (~func_rst_n),
    .entry_request   (entry_request),
    .entry_cancel    (entry_cancel),
    .entry_tag       (entry_tag),
    .entry_done      (entry_done),
    .entry_word      (entry_word),
    .entry_state     (entry_state),
    .counter_access  (counter_access),
    .counter_write   (counter_write),
    .counter_index   (counter_index),
    .counter_wdata   (counter_wdata),
    .counter_rdata   (counter_rdata),
    .cells_used      (cells_used),
    .flows_used      (flows_used)
  );

  // EVENT COUNTERS
  phb_top_counters u_counters (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .slice_event      (slice_event),
    .verdict_accepted (verdict_accepted),
    .verdict_idle     (count_idle),
    .verdict_reserved (verdict_reserved),
    .timeout_issue    (timeout_event),
    .lookup_new       (count_new),
    .lookup_hit       (count_hit),
    .lookup_mismatch  (count_mismatch),
    .close_count      (count_close),
    .access           (counter_access),
    .write            (counter_write),
    .index            (counter_index),
    .write_data       (counter_wdata),
    .read_data        (counter_rdata)
  );

  // MEMORY BIST
  phb_top_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode),
    .start_request   (bist_start),
    .slice_fail      (slice_bist_fail),
    .bank_fail       (bank_bist_fail),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_failed),
    .slice_fail_held (slice_bist_fail_held),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern)
  );

  assign bist_hold  = bist_running;
  assign mbist_done = bist_done;
  assign mbist_fail = bist_done & bist_failed;

endmodule
