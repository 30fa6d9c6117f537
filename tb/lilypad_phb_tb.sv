`timescale 1ns / 1ps

module lilypad_phb_tb;
  import phb_ref_model::*;

  // REGISTER MAP
  localparam int REG_ID             = 'h000;
  localparam int REG_CONTROL        = 'h001;
  localparam int REG_BIST_CONTROL   = 'h002;
  localparam int REG_BIST_STATUS    = 'h003;
  localparam int REG_TIMEOUT        = 'h004;
  localparam int REG_PRESCALE       = 'h005;
  localparam int REG_DEFAULT_ACTION = 'h006;
  localparam int REG_DEFAULT_LENGTH = 'h007;
  localparam int REG_DIR_INDEX      = 'h008;
  localparam int REG_DIR_ENTRY      = 'h009;
  localparam int REG_DIR_STATE      = 'h00A;
  localparam int REG_SLICE_EVENT    = 'h010;
  localparam int REG_TOP_EVENT      = 'h030;
  localparam int REG_OCCUPANCY      = 'h040;
  localparam int REG_BIST_FAIL      = 'h050;
  localparam int REG_BIST_FAIL_TOP  = 'h054;

  localparam logic [31:0] ID_VALUE = 32'h5048_0001;

  // EGRESS READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  // CLOCKS AND RESETS
  real  core_period_ns;
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  // PORTS
  logic [3:0]   in_tvalid;
  logic [3:0]   in_tready;
  logic [511:0] in_tdata;
  logic [63:0]  in_tkeep;
  logic [3:0]   in_tlast;
  logic [39:0]  in_tuser;
  logic [3:0]   out_tvalid;
  logic [3:0]   out_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic [3:0]   out_tlast;
  logic [39:0]  out_tuser;
  logic         vd_valid;
  logic         vd_ready;
  logic [31:0]  vd_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  lilypad_phb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tuser   (in_tuser),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .vd_valid   (vd_valid),
    .vd_ready   (vd_ready),
    .vd_data    (vd_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // BENCH STATE
  phb_model model;
  string    test_name;
  longint   cycle;
  longint   reg_cycle;
  logic [63:0] random_state;

  // Clock edges of clk_reg fall between those of clk_core: 10 ns against 1.25 ns, offset by 0.37 ns.
  initial begin
    core_period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #0.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // INGRESS DRIVERS
  packet_record tx_queue[4][$];
  packet_record tx_packet[4];
  int           tx_beat[4];
  int           tx_gap[4];
  int           tx_valid_percent[4];
  bit           tx_hold[4];
  longint       in_beats_total;
  longint       in_stalled[4];                 // cycles in a row with a beat offered and refused

  function automatic logic [15:0] last_keep(packet_record packet);
    int count;
    logic [15:0] keep;
    count = packet.length - BEAT_BYTES * (packet.beats() - 1);
    keep = (count >= 16) ? 16'hFFFF : ((16'h1 << count) - 16'h1);
    if (packet.keep_style == KEEP_ZERO && count == 16)
      keep = 16'h0000;
    if (packet.keep_style == KEEP_SPARSE && count > 1)
      keep = keep & ~(16'h1 << (packet.id % (count - 1))) & (mix(packet.id, 32'd77) [15:0] | (16'h1 << (count - 1)));
    return keep;
  endfunction

  function automatic int keep_bytes(logic [15:0] keep, bit last);
    if (!last)
      return BEAT_BYTES;
    if (keep == 16'h0000)
      return BEAT_BYTES;
    for (int b = 15; b >= 0; b--)
      if (keep[b])
        return b + 1;
    return BEAT_BYTES;
  endfunction

  // EGRESS MONITORS
  packet_record rx_packet[4];
  int           rx_beat[4];
  int           rx_bytes[4];
  bit           rx_skip[4];
  int           rx_ready_mode[4];
  int           rx_ready_percent[4];
  bit           rx_pending[4];
  logic [127:0] rx_pending_data[4];
  logic [15:0]  rx_pending_keep[4];
  logic         rx_pending_last[4];
  logic [9:0]   rx_pending_user[4];
  longint       out_last_cycle;
  int           released_count;
  bit           beat_log_on;
  longint       beat_log_cycle[4][$];
  int           beat_log_tag[4][$];

  // VERDICT DRIVER
  typedef struct {
    int     tag;
    int     action;
    int     length;
    int     upper;
    longint not_before;
    bit     probe;
  } verdict_request_t;

  typedef struct {
    packet_record trigger;
    int           delay;
    int           tag;
    int           action;
    int           length;
  } verdict_plan_t;

  verdict_request_t vd_queue[$];
  verdict_plan_t    vd_plans[$];
  bit               vd_hold;
  int               vd_valid_percent;
  longint           verdicts_accepted;
  longint           vd_ready_low_cycles;

  // LATENCY PROBE
  packet_record probe_packet;
  longint       probe_accept_cycle;
  longint       probe_release_cycle;

  // MEASUREMENT WINDOW
  bit     window_open;
  longint window_start;
  longint window_end;
  longint window_starved[4];
  longint window_unready[4];
  longint window_in_bytes[4];
  longint window_out_bytes[4];
  longint window_in_beats[4];
  longint window_out_beats[4];

  // PORT CHECK WINDOWS
  longint quiet_from;                    // vd_ready low in [quiet_from, quiet_to]
  longint quiet_to;                      // and slice ports two cycles later
  bit     exempt;                        // egress may drop a pending beat (reset, BIST)
  bit     checks_on;                     // no output is judged before the first reset has acted
  bit     bist_quiet;
  bit     bist_faulty;                   // a model fault is set, or the result of a run with one is shown

  // BIST PIN EDGES
  logic   mode_before;
  logic   done_before;
  longint mode_rise_cycle;
  longint done_rise_cycle;
  longint done_fall_cycle;
  int     done_rises;
  int     done_falls;

  // MAIN CYCLE
  always @(posedge clk_core) begin
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [9:0]   user;
    packet_record packet;
    bit           present;
    int           bytes;

    cycle = cycle + 1;
    model.now = cycle;

    // PORT IDLE CHECKS
    if ((cycle >= quiet_from && cycle <= quiet_to) || (bist_quiet && mbist_done !== 1'b1)) begin
      if (vd_ready !== 1'b0)
        fail("vd_ready high while the core is held in reset");
    end
    if ((cycle >= quiet_from + 2 && cycle <= quiet_to + 2) || (bist_quiet && mbist_done !== 1'b1)) begin
      if (in_tready !== 4'b0000)
        fail($sformatf("in_tready %b while the slices are held in reset", in_tready));
      if (out_tvalid !== 4'b0000)
        fail($sformatf("out_tvalid %b while the slices are held in reset", out_tvalid));
    end
    if (checks_on && mbist_fail === 1'b1 && mbist_done !== 1'b1)
      fail("mbist_fail high while mbist_done is low");
    if (checks_on && !bist_faulty && mbist_fail === 1'b1)
      fail("mbist_fail high on the fault-free model");
    if (mbist_mode === 1'b1 && mode_before !== 1'b1)
      mode_rise_cycle = cycle;
    if (mbist_done === 1'b1 && done_before !== 1'b1) begin
      done_rises++;
      done_rise_cycle = cycle;
    end
    if (mbist_done === 1'b0 && done_before === 1'b1) begin
      done_falls++;
      done_fall_cycle = cycle;
    end
    mode_before = mbist_mode;
    done_before = mbist_done;

    // INGRESS
    for (int s = 0; s < 4; s++) begin
      in_stalled[s] = (in_tvalid[s] && !in_tready[s]) ? in_stalled[s] + 1 : 0;
      if (in_stalled[s] != 0)
        model.intake_stall[s] = cycle;
      if (in_tvalid[s] && in_tready[s]) begin
        packet = tx_packet[s];
        if (packet == null) begin
          fail($sformatf("slice %0d: beat accepted with no packet driven", s));
        end else begin
          if (tx_beat[s] == 0)
            model.packet_start(packet, cycle);
          bytes = (tx_beat[s] == packet.beats() - 1) ? keep_bytes(last_keep(packet), 1'b1) : BEAT_BYTES;
          in_beats_total++;
          if (window_open) begin
            window_in_bytes[s] += bytes;
            window_in_beats[s]++;
          end
          if (tx_beat[s] == packet.beats() - 1) begin
            model.packet_end(packet, cycle);
            tx_packet[s] = null;
          end else begin
            tx_beat[s]++;
          end
        end
      end

      if (tx_packet[s] == null && tx_queue[s].size() != 0 && !tx_hold[s]) begin
        tx_packet[s] = tx_queue[s].pop_front();
        tx_beat[s] = 0;
        tx_gap[s] = tx_packet[s].gap;
      end
      present = 1'b0;
      if (tx_packet[s] != null && !tx_hold[s]) begin
        if (in_tvalid[s] && !in_tready[s])
          present = 1'b1;
        else if (tx_gap[s] > 0)
          tx_gap[s]--;
        else if (tx_valid_percent[s] >= 100 || chance(tx_valid_percent[s]))
          present = 1'b1;
      end
      if (window_open && !present)
        window_starved[s]++;
      in_tvalid[s] <= present;
      if (present) begin
        packet = tx_packet[s];
        in_tdata[128 * s +: 128] <= beat_data(packet.id, tx_beat[s], packet.toggle);
        in_tlast[s] <= (tx_beat[s] == packet.beats() - 1);
        if (tx_beat[s] == packet.beats() - 1)
          in_tkeep[16 * s +: 16] <= last_keep(packet);
        else if (packet.keep_style == KEEP_SPARSE)
          in_tkeep[16 * s +: 16] <= mix(packet.id, tx_beat[s]) [15:0];
        else
          in_tkeep[16 * s +: 16] <= 16'hFFFF;
        if (tx_beat[s] == 0 || packet.keep_style != KEEP_SPARSE)
          in_tuser[10 * s +: 10] <= packet.tag[9:0];
        else
          in_tuser[10 * s +: 10] <= mix(packet.id, tx_beat[s] + 9) [9:0];
      end
    end

    // EGRESS
    for (int s = 0; s < 4; s++) begin
      data = out_tdata[128 * s +: 128];
      keep = out_tkeep[16 * s +: 16];
      last = out_tlast[s];
      user = out_tuser[10 * s +: 10];
      if (rx_pending[s] && !exempt) begin
        if (out_tvalid[s] !== 1'b1)
          fail($sformatf("slice %0d: out_tvalid fell before its beat was taken", s));
        else if (data !== rx_pending_data[s] || keep !== rx_pending_keep[s] || last !== rx_pending_last[s] ||
                 user !== rx_pending_user[s])
          fail($sformatf("slice %0d: egress beat changed while out_tready was low", s));
      end
      rx_pending[s] = (out_tvalid[s] === 1'b1) && (out_tready[s] !== 1'b1);
      rx_pending_data[s] = data;
      rx_pending_keep[s] = keep;
      rx_pending_last[s] = last;
      rx_pending_user[s] = user;

      if (checks_on && out_tvalid[s] === 1'b1 && out_tready[s] === 1'b1) begin
        out_last_cycle = cycle;
        if (beat_log_on) begin
          beat_log_cycle[s].push_back(cycle);
          beat_log_tag[s].push_back(int'(user));
        end
        if (window_open) begin
          window_out_bytes[s] += $countones(keep);
          window_out_beats[s]++;
        end
        if (rx_packet[s] == null && !rx_skip[s]) begin
          packet = model.identify(s, int'(user), data, keep);
          if (packet == null) begin
            fail($sformatf("slice %0d: egress packet with tag %0d and first word %h matches no released packet",
                           s, user, data[31:0]));
            rx_skip[s] = !last;
          end else begin
            rx_packet[s] = packet;
            rx_beat[s] = 0;
            rx_bytes[s] = 0;
            if (!packet.finished)
              fail($sformatf("slice %0d: packet %0d (tag %0d) leaves before its last beat was accepted", s, packet.id,
                             packet.tag));
            if (packet == probe_packet && probe_release_cycle < 0)
              probe_release_cycle = cycle;
          end
        end else if (rx_skip[s]) begin
          rx_skip[s] = !last;
        end
        if (rx_packet[s] != null) begin
          packet = rx_packet[s];
          if (int'(user) != packet.tag)
            fail($sformatf("slice %0d: out_tuser %0d on a beat of packet %0d with tag %0d", s, user, packet.id, packet.tag));
          if (!last && keep !== 16'hFFFF)
            fail($sformatf("slice %0d: out_tkeep %h on a beat other than the last", s, keep));
          if (last && (keep === 16'h0000 || ((keep + 16'h1) & keep) !== 16'h0000))
            fail($sformatf("slice %0d: out_tkeep %h on a last beat is not contiguous from bit 0", s, keep));
          if (!model.beat_matches(packet, rx_beat[s], data, keep))
            fail($sformatf("slice %0d: beat %0d of packet %0d (tag %0d) carries wrong data", s, rx_beat[s], packet.id, packet.tag));
          rx_bytes[s] += $countones(keep);
          if (last) begin
            model.packet_output(packet, rx_bytes[s], cycle);
            released_count++;
            rx_packet[s] = null;
          end else if (rx_bytes[s] >= packet.stored) begin
            fail($sformatf("slice %0d: packet %0d runs past its %0d stored bytes", s, packet.id, packet.stored));
            rx_packet[s] = null;
            rx_skip[s] = 1'b1;
          end else begin
            rx_beat[s]++;
          end
        end
      end

      case (rx_ready_mode[s])
        READY_ALWAYS: out_tready[s] <= 1'b1;
        READY_RANDOM: out_tready[s] <= chance(rx_ready_percent[s]);
        default:      out_tready[s] <= 1'b0;
      endcase
      if (window_open && rx_ready_mode[s] != READY_ALWAYS)
        window_unready[s]++;
    end

    // VERDICTS
    if (vd_valid && vd_ready) begin
      if (vd_queue.size() == 0) begin
        fail("verdict accepted with none driven");
      end else begin
        if (model.trace)
          $display("TRACE %0d verdict accepted: tag %0d action %0d length %0d", cycle, vd_queue[0].tag,
                   vd_queue[0].action, vd_queue[0].length);
        void'(model.verdict(vd_queue[0].tag, vd_queue[0].action, vd_queue[0].length, cycle));
        if (vd_queue[0].probe)
          probe_accept_cycle = cycle;
        verdicts_accepted++;
        vd_queue.pop_front();
      end
    end
    if (!vd_ready)
      vd_ready_low_cycles++;
    for (int i = 0; i < tag_releases.size(); i++) begin
      if (tag_releases[i].trigger.started || tag_releases[i].trigger.fate == FATE_LOST) begin
        tag_taken[tag_releases[i].tag] = 1'b0;
        tag_releases.delete(i);
        i--;
      end
    end
    for (int i = 0; i < vd_plans.size(); i++) begin
      if (vd_plans[i].trigger.fate == FATE_LOST) begin
        vd_plans.delete(i);
        i--;
      end else if (vd_plans[i].trigger.started && cycle >= vd_plans[i].trigger.first_cycle + vd_plans[i].delay) begin
        vd_queue.push_back('{vd_plans[i].tag, vd_plans[i].action, vd_plans[i].length, 0, 0, 1'b0});
        vd_plans.delete(i);
        i--;
      end
    end
    present = 1'b0;
    if (vd_queue.size() != 0 && !vd_hold && vd_queue[0].not_before <= cycle) begin
      if (vd_valid && !vd_ready)
        present = 1'b1;
      else if (vd_valid_percent >= 100 || chance(vd_valid_percent))
        present = 1'b1;
    end
    vd_valid <= present;
    if (present)
      vd_data <= {vd_queue[0].upper[5:0], vd_queue[0].length[13:0], vd_queue[0].action[1:0], vd_queue[0].tag[9:0]};
  end

  // REGISTER PORT
  bit     reg_busy;
  longint reg_req_cycle;
  longint reg_ack_cycle;
  logic   reg_ack_before;
  logic   reg_req_before;
  longint reg_quiet_from;
  longint reg_quiet_to;

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (checks_on && reg_ack === 1'b1 && reg_ack_before !== 1'b1 && reg_req_before !== 1'b1 && rst_reg_n === 1'b1 &&
        !(reg_cycle < reg_quiet_from && reg_cycle + 4 >= reg_quiet_from))
      fail("reg_ack rose with no request");
    if (reg_cycle >= reg_quiet_from && reg_cycle <= reg_quiet_to && reg_ack !== 1'b0)
      fail("reg_ack high while the register port is in reset");
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  // One four-phase access. A register reset ends it unanswered, since the requester shares that reset.
  task automatic reg_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1'b1;
    @(posedge clk_reg);
    #1.0;
    reg_write = write;
    reg_addr = address[11:0];
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_req_cycle = cycle;
    waited = 0;
    done = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(posedge clk_reg);
      if (rst_reg_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("register access to %h never acknowledged", address));
        break;
      end
    end
    if (done) begin
      rdata = reg_rdata;
      error = reg_err;
      reg_ack_cycle = cycle;
      if ((write || error) && rdata !== 32'h0)
        fail($sformatf("reg_rdata %h on a write or an error (address %h)", rdata, address));
    end
    if (rst_reg_n === 1'b1) begin
      #1.0;
      reg_req = 1'b0;
    end
    if (done) begin
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack === 1'b1 && waited < 100 && rst_reg_n === 1'b1);
      if (reg_ack === 1'b1 && rst_reg_n === 1'b1)
        fail("reg_ack stayed high after reg_req fell");
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    bit error;
    bit done;
    reg_access(1'b0, address, 32'h0, value, error, done);
    if (error)
      fail($sformatf("read of register %h answered reg_err", address));
  endtask

  task automatic reg_write_ok(input int address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit done;
    reg_access(1'b1, address, value, rdata, error, done);
    if (error)
      fail($sformatf("write of %h to register %h answered reg_err", value, address));
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic reg_expect_error(input bit write, input int address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit done;
    reg_access(write, address, wdata, rdata, error, done);
    if (!error)
      fail($sformatf("%s of register %h did not answer reg_err", write ? "write" : "read", address));
  endtask

  // WAITING
  task automatic step(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_started(input packet_record packet);
    while (!packet.started)
      step(1);
  endtask

  task automatic wait_finished(input packet_record packet);
    while (!packet.finished)
      step(1);
  endtask

  task automatic wait_ingress_idle();
    bit busy;
    do begin
      step(1);
      busy = 0;
      for (int s = 0; s < 4; s++)
        if (tx_queue[s].size() != 0 || tx_packet[s] != null)
          busy = 1;
    end while (busy);
  endtask

  task automatic wait_verdicts_sent();
    while (vd_queue.size() != 0 || vd_plans.size() != 0)
      step(1);
  endtask

  // Egress is quiet once no beat has left for a while and nothing waits for release
  task automatic wait_egress_quiet(input int quiet_cycles, input int limit);
    longint start;
    start = cycle;
    do
      step(16);
    while ((cycle - out_last_cycle < quiet_cycles || rx_packet[0] != null || rx_packet[1] != null ||
            rx_packet[2] != null || rx_packet[3] != null) && cycle - start < limit);
  endtask

  // TRAFFIC
  function automatic packet_record queue_packet(int slice, int tag, int length, bit toggle = 1'b0,
                                                int keep_style = KEEP_CONTIGUOUS, int gap = 0);
    packet_record packet;
    packet = model.new_packet(slice, tag, length, toggle);
    packet.keep_style = keep_style;
    packet.gap = gap;
    tx_queue[slice].push_back(packet);
    return packet;
  endfunction

  function automatic void queue_verdict(int tag, int action, int length = 0, bit probe = 1'b0, int upper = 0);
    vd_queue.push_back('{tag, action, length, upper, 0, probe});
  endfunction

  function automatic void plan_verdict(packet_record trigger, int delay, int tag, int action, int length = 0);
    vd_plans.push_back('{trigger, delay, tag, action, length});
  endfunction

  function automatic void set_ready(int slice, int mode, int percent = 100);
    rx_ready_mode[slice] = mode;
    rx_ready_percent[slice] = percent;
  endfunction

  function automatic void set_ready_all(int mode, int percent = 100);
    for (int s = 0; s < 4; s++)
      set_ready(s, mode, percent);
  endfunction

  // Mostly whole beats, so the rate in bytes follows the rate in beats
  function automatic int workload_size();
    if (chance(90))
      return BEAT_BYTES * random_range(4, 93);
    return random_range(64, 1500);
  endfunction

  // FORKED THREADS
  int running[4];                        // threads still running, by group
  bit traffic_stop;                      // generators leave their loops

  task automatic wait_group(input int group);
    while (running[group] != 0)
      step(1);
  endtask

  // TAG POOL
  bit     tag_taken[NUM_TAGS];
  int     tag_cursor;
  int     linger_tags[$];                // contexts left unruled for a while, random run
  longint linger_until[int];

  // A tag is handed out once the model holds its last context surely closed
  function automatic int take_tag(int first, int last, int stride = 1);
    int count;
    int tag;
    count = (last - first) / stride + 1;
    for (int i = 0; i < count; i++) begin
      tag = first + stride * ((tag_cursor + i) % count);
      if (!tag_taken[tag] && model.tag_retired(tag, cycle)) begin
        tag_taken[tag] = 1'b1;
        tag_cursor = (tag_cursor + i + 1) % count;
        return tag;
      end
    end
    return -1;
  endfunction

  task automatic take_tag_wait(input int first, input int last, input int stride, output int tag);
    tag = take_tag(first, last, stride);
    while (tag < 0 && !traffic_stop) begin
      step(4);
      tag = take_tag(first, last, stride);
    end
  endtask

  function automatic void give_tag(int tag);
    tag_taken[tag] = 1'b0;
  endfunction

  // The tag goes back once the context's last packet has started, so the model knows of it
  typedef struct {
    packet_record trigger;
    int           tag;
  } tag_release_t;

  tag_release_t tag_releases[$];

  function automatic void give_tag_after(packet_record trigger, int tag);
    tag_releases.push_back('{trigger, tag});
  endfunction

  // RESETS
  bit ingress_abort_pending;

  // The top is in reset from 3 cycles after each pin edge and the slices 2 cycles later, so vd_ready
  // is checked low from the 4th edge after the pin falls to the 3rd after it rises. With present set,
  // whatever is queued is offered through the reset, to be taken at the first ready cycle after it.
  task automatic core_reset(input int length_cycles, input bit present);
    longint assert_cycle;
    exempt = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    assert_cycle = cycle;
    quiet_from = assert_cycle + 4;
    quiet_to = 64'h3FFF_FFFF_FFFF_FFFF;
    for (int s = 0; s < 4; s++)
      tx_hold[s] = 1'b1;
    vd_hold = 1'b1;

    // Partial packets and pending verdicts are dropped once the ports are surely closed
    step(6);
    for (int s = 0; s < 4; s++) begin
      if (tx_packet[s] != null)
        tx_packet[s].fate = FATE_LOST;
      tx_packet[s] = null;
      foreach (tx_queue[s][i])
        tx_queue[s][i].fate = FATE_LOST;
      tx_queue[s].delete();
    end
    vd_queue.delete();
    vd_plans.delete();
    for (int s = 0; s < 4; s++)
      tx_hold[s] = !present;
    vd_hold = !present;
    step(length_cycles > 7 ? length_cycles - 7 : 1);

    @(posedge clk_core);
    #(core_period_ns * 0.61);
    rst_core_n = 1'b1;
    quiet_to = cycle + 3;
    model.reset();
    tag_releases.delete();
    for (int t = 0; t < NUM_TAGS; t++)
      tag_taken[t] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      rx_packet[s] = null;
      rx_skip[s] = 1'b0;
    end
    step(8);
    for (int s = 0; s < 4; s++)
      tx_hold[s] = 1'b0;
    vd_hold = 1'b0;
    exempt = 1'b0;
  endtask

  // The requester shares the reset, so a pending reg_req falls with the pin
  task automatic reg_reset(input int length_cycles);
    @(posedge clk_reg);
    #3.1;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_quiet_from = reg_cycle + 4;
    reg_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (length_cycles) @(posedge clk_reg);
    #2.3;
    rst_reg_n = 1'b1;
    reg_quiet_to = reg_cycle;
  endtask

  // CHECKS AT THE END OF A PHASE

  // Every context still holding packets gets a forward verdict once its packets are old enough
  task automatic flush_contexts();
    bit needs[NUM_TAGS];
    wait_ingress_idle();
    step(64);
    for (int t = 0; t < NUM_TAGS; t++)
      needs[t] = 1'b0;
    foreach (model.packets[i])
      if (model.packets[i].fate == FATE_WAITING && !model.packets[i].mismatch && model.packets[i].sure_cover < 0)
        needs[model.packets[i].tag] = 1'b1;
    for (int t = 0; t < NUM_TAGS; t++)
      if (needs[t])
        queue_verdict(t, ACTION_FORWARD);
    wait_verdicts_sent();
  endtask

  task automatic drain(input int limit = 40000);
    set_ready_all(READY_ALWAYS);
    wait_verdicts_sent();
    wait_egress_quiet(400, limit);
    model.final_check();
  endtask

  task automatic check_occupancy_zero(input string what);
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_OCCUPANCY + s, value);
      if (value !== 32'h0) begin
        step(2000);
        reg_read(REG_OCCUPANCY + s, value);
        if (value !== 32'h0)
          fail($sformatf("%s: slice %0d OCCUPANCY %h (cells %0d, flows %0d), expected empty",
                         what, s, value, value[8:0], value[24:16]));
      end
    end
  endtask

  function automatic logic [31:0] counter_expected(int address, longint count);
    logic [31:0] value;
    value = count[31:0];
    if (model.counter_offset.exists(address))
      value = value + model.counter_offset[address];
    return value;
  endfunction

  task automatic check_counter(input int address, input longint low, input longint high, input string name);
    logic [31:0] value;
    logic [31:0] low_value;
    logic [31:0] difference;
    reg_read(address, value);
    low_value = counter_expected(address, low);
    difference = value - low_value;
    if (difference > high - low)
      fail($sformatf("counter %s (%h) reads %0d, expected %0d to %0d", name, address, value, low_value,
                     counter_expected(address, high)));
  endtask

  task automatic read_counter(input int address, output longint count);
    logic [31:0] value;
    reg_read(address, value);
    count = value;
  endtask

  task automatic check_counters();
    longint low;
    longint high;
    longint value;
    longint empty_sum;
    longint lookups[3];
    longint closes;
    longint accepted;
    longint idle;
    longint reserved;
    longint mismatches;
    longint timeouts;
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 6; e++) begin
        model.slice_event_range(s, e, low, high);
        if (e == EVENT_PACKET_DROP) begin
          // The contract leaves open whether a discarded mismatch packet also counts as a drop
          model.slice_event_range(s, EVENT_PACKET_MISMATCH, value, value);
          high = high + value;
        end
        check_counter(REG_SLICE_EVENT + 8 * s + e, low, high, $sformatf("slice %0d event %0d", s, e));
      end
    end
    empty_sum = 0;
    for (int s = 0; s < 4; s++) begin
      read_counter(REG_SLICE_EVENT + 8 * s + EVENT_VERDICT_STALE, value);
      empty_sum += value;
      read_counter(REG_SLICE_EVENT + 8 * s + EVENT_VERDICT_EMPTY, value);
      empty_sum += value;
      if (model.trace)
        $display("TRACE counters: slice %0d stale and empty %0d", s, empty_sum);
    end
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, idle);
    empty_sum += idle;
    if (model.trace)
      $display("TRACE counters: idle %0d, stale and empty of all slices %0d", idle, empty_sum - idle);
    model.empty_verdict_range(low, high);
    if (empty_sum < low || empty_sum > high)
      fail($sformatf("verdicts counted idle, stale or empty: %0d, expected %0d to %0d", empty_sum, low, high));

    read_counter(REG_TOP_EVENT + EVENT_VERDICT_ACCEPTED, accepted);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_RESERVED, reserved);
    if (reserved != model.reserved_verdicts)
      fail($sformatf("verdict_reserved reads %0d, expected %0d", reserved, model.reserved_verdicts));
    // The contract does not say whether verdict_accepted counts discarded verdicts, so both readings pass
    if (accepted != model.port_verdicts && accepted != model.port_verdicts - reserved - idle)
      fail($sformatf("verdict_accepted reads %0d, expected %0d (or %0d without idle and reserved)", accepted,
                     model.port_verdicts, model.port_verdicts - reserved - idle));

    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    if (timeouts < model.scanner_sure || timeouts > model.scanner_sure + model.scanner_optional)
      fail($sformatf("timeout reads %0d, expected %0d to %0d", timeouts, model.scanner_sure,
                     model.scanner_sure + model.scanner_optional));

    for (int e = 0; e < 3; e++)
      read_counter(REG_TOP_EVENT + EVENT_LOOKUP_NEW + e, lookups[e]);
    read_counter(REG_TOP_EVENT + EVENT_CLOSE, closes);
    mismatches = model.mismatch_total();
    if (lookups[0] + lookups[1] + lookups[2] != model.lookup_total())
      fail($sformatf("lookups new %0d + hit %0d + mismatch %0d, expected %0d in all", lookups[0], lookups[1],
                     lookups[2], model.lookup_total()));
    if (lookups[2] != mismatches)
      fail($sformatf("lookup_mismatch reads %0d, expected %0d", lookups[2], mismatches));
    if (closes != lookups[0])
      fail($sformatf("close reads %0d with %0d contexts opened and all drained", closes, lookups[0]));
  endtask

  task automatic finish_phase(input string what);
    flush_contexts();
    drain();
    check_occupancy_zero(what);
    check_counters();
  endtask

  // LATENCY
  task automatic measure_latency(input int slice, output longint latency);
    int tag;
    packet_record packet;
    take_tag_wait(0, NUM_TAGS - 1, 1, tag);
    set_ready(slice, READY_ALWAYS);
    packet = queue_packet(slice, tag, 64);
    wait_finished(packet);
    step(40);
    probe_packet = packet;
    probe_accept_cycle = -1;
    probe_release_cycle = -1;
    queue_verdict(tag, ACTION_FORWARD, 0, 1'b1);
    while (probe_release_cycle < 0 && cycle - packet.last_cycle < 2000)
      step(1);
    give_tag(tag);
    if (probe_release_cycle < 0 || probe_accept_cycle < 0) begin
      fail($sformatf("slice %0d: latency probe never released", slice));
      latency = 9999;
    end else begin
      latency = probe_release_cycle - probe_accept_cycle;
    end
    probe_packet = null;
  endtask

  task automatic report_latency();
    longint latency;
    longint worst;
    wait_egress_quiet(64, 4000);
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      measure_latency(s, latency);
      $display("NOTE slice %0d verdict latency %0d cycles", s, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE verdict_latency_cycles %0d", worst);
  endtask

  task automatic open_window();
    for (int s = 0; s < 4; s++) begin
      window_starved[s] = 0;
      window_unready[s] = 0;
      window_in_bytes[s] = 0;
      window_out_bytes[s] = 0;
      window_in_beats[s] = 0;
      window_out_beats[s] = 0;
    end
    window_start = cycle;
    window_open = 1'b1;
  endtask

  // Rates in Gb/s over the window, worst slice, as bytes x 8 / ns
  task automatic close_window(output real ingress_worst, output real egress_worst, output real ingress_total);
    real ns;
    real rate;
    window_open = 1'b0;
    window_end = cycle;
    ns = real'(window_end - window_start) * core_period_ns;
    ingress_worst = 1.0e9;
    egress_worst = 1.0e9;
    ingress_total = 0.0;
    for (int s = 0; s < 4; s++) begin
      if (window_starved[s] != 0)
        fail($sformatf("slice %0d: the sender ran out of data for %0d cycles of the measurement window", s, window_starved[s]));
      if (window_unready[s] != 0)
        fail($sformatf("slice %0d: out_tready was not held high through the measurement window", s));
      rate = real'(window_in_bytes[s]) * 8.0 / ns;
      ingress_total += rate;
      if (rate < ingress_worst)
        ingress_worst = rate;
      $display("NOTE slice %0d window %0d cycles: ingress %0.2f Gb/s, egress %0.2f Gb/s", s, window_end - window_start,
               rate, real'(window_out_bytes[s]) * 8.0 / ns);
      rate = real'(window_out_bytes[s]) * 8.0 / ns;
      if (rate < egress_worst)
        egress_worst = rate;
    end
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * core_period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(window_end) * core_period_ns));
  endtask

  // CONTEXT GENERATORS

  // Sustained traffic on one slice: contexts of 2 to 4 packets, a verdict once the last packet is old
  task automatic workload_slice(input int slice, input longint end_cycle, input int forward_percent);
    int tag;
    int count;
    int action;
    int length;
    packet_record packet;
    while (cycle < end_cycle && !traffic_stop) begin
      take_tag_wait(256 * slice, 256 * slice + 255, 1, tag);
      if (tag < 0)
        break;
      count = random_range(2, 4);
      for (int i = 0; i < count; i++) begin
        while (tx_queue[slice].size() >= 2 && !traffic_stop)
          step(1);
        packet = queue_packet(slice, tag, workload_size());
      end
      action = ACTION_FORWARD;
      length = 0;
      if (!chance(forward_percent)) begin
        action = chance(50) ? ACTION_TRUNCATE : ACTION_DROP;
        length = random_range(1, 1600);
      end
      plan_verdict(packet, 48, tag, action, length);
      give_tag_after(packet, tag);
    end
  endtask

  // Back-to-back contexts of 64-byte packets with toggling data, each forwarded
  task automatic minimum_packet_slice(input int slice, input longint end_cycle, input int first_tag,
                                      input int last_tag, input int stride, input int delay,
                                      input int context_packets = 1);
    int tag;
    packet_record packet;
    while (cycle < end_cycle) begin
      take_tag_wait(first_tag, last_tag, stride, tag);
      for (int i = 0; i < context_packets; i++) begin
        while (tx_queue[slice].size() >= 2)
          step(1);
        packet = queue_packet(slice, tag, 64, 1'b1);
      end
      plan_verdict(packet, delay, tag, ACTION_FORWARD);
      give_tag_after(packet, tag);
    end
  endtask

  task automatic setup_defaults();
    for (int s = 0; s < 4; s++) begin
      tx_hold[s] = 1'b0;
      tx_valid_percent[s] = 100;
      set_ready(s, READY_ALWAYS);
    end
    vd_hold = 1'b0;
    vd_valid_percent = 100;
  endtask

  // TESTS

  // Verdicts are held for the first 800 cycles and then let go at once, so a backlog of released
  // packets stands at every egress port and the window measures the slice, not the verdict pacing.
  task automatic test_workload();
    longint end_cycle;
    real ingress;
    real egress;
    real total;
    model.cover_margin = 40;
    end_cycle = cycle + 9000;
    vd_hold = 1'b1;
    for (int s = 0; s < 4; s++) begin
      automatic int slice = s;
      running[0]++;
      fork
        begin
          workload_slice(slice, end_cycle, 100);
          running[0]--;
        end
      join_none
    end
    step(800);
    vd_hold = 1'b0;
    step(700);
    open_window();
    step(6000);
    close_window(ingress, egress, total);
    $display("FIGURE ingress_gbps %0.2f", ingress);
    $display("FIGURE egress_gbps %0.2f", egress);
    wait_group(0);

    mixed_traffic(cycle + 3000, 1'b0);
    flush_contexts();
    drain();
    report_latency();
    drain();
    check_occupancy_zero("workload");
    check_counters();
  endtask

  // Each walker must stay in one job through the window, because a job change leaves the link memory
  // idle for a few cycles. The stream walker knows the last three cells of a chain without reading
  // their words, and the drop walker starts each job with a registered read. So the window spans a
  // reservoir of 64-byte packets being forwarded and a backlog being dropped, each on a context of its
  // own and both stored before it. The packets that arrive meanwhile join a third context that is held
  // until the window has closed, so every join rewrites a tail. Each walker then takes one link cycle
  // in four and frees a cell every four cycles, and the two walks share the slice's cells.
  bit virus_hold_stop;

  task automatic held_context_slice(input int slice, input int tag);
    packet_record packet;
    while (!virus_hold_stop) begin
      while (tx_queue[slice].size() >= 2)
        step(1);
      packet = queue_packet(slice, tag, 64, 1'b1);
    end
  endtask

  task automatic test_virus();
    localparam int FREE_CELLS = 8;       // held context, reception and the offer register at the peak
    localparam int LEAD_CYCLES = 33;     // from the reservoir's last beat to the window
    localparam int END_CYCLES = 19;      // the reservoir's last three cells and the spread of the slices
    int cells;
    int reservoir_packets;
    int backlog_packets;
    int backlog_short;
    int window_cycles;
    packet_record reservoir[4];
    real ingress;
    real egress;
    real total;
    if (!$value$plusargs("slice_cells=%d", cells))
      cells = 256;

    // The reservoir's last three cells need no link read and the backlog's last cell no access, so
    // the reservoir is two packets longer and both walks run out together. The bad-input run
    // +virus_backlog_short=N takes N more packets off the backlog, which ends its drop in the window.
    if (!$value$plusargs("virus_backlog_short=%d", backlog_short))
      backlog_short = 0;
    reservoir_packets = (cells - FREE_CELLS) / 2 + 1;
    backlog_packets = reservoir_packets - 2 - backlog_short;
    window_cycles = 4 * reservoir_packets - END_CYCLES;
    model.cover_margin = 16;

    // BACKLOG AND RESERVOIR
    // Tags 256s + s, + 4 and + 8, so that every lookup and verdict of slice s goes to directory bank s
    for (int i = 0; i < backlog_packets; i++)
      for (int s = 0; s < 4; s++)
        void'(queue_packet(s, 256 * s + s, 64, 1'b1));
    for (int i = 0; i < reservoir_packets; i++)
      for (int s = 0; s < 4; s++)
        reservoir[s] = queue_packet(s, 256 * s + 4 + s, 64, 1'b1);
    for (int s = 0; s < 4; s++)
      plan_verdict(reservoir[s], 16, 256 * s + s, ACTION_DROP);
    for (int s = 0; s < 4; s++)
      plan_verdict(reservoir[s], 16, 256 * s + 4 + s, ACTION_FORWARD);

    // HELD CONTEXT
    virus_hold_stop = 1'b0;
    for (int s = 0; s < 4; s++) begin
      automatic int slice = s;
      running[0]++;
      fork
        begin
          held_context_slice(slice, 256 * slice + 8 + slice);
          running[0]--;
        end
      join_none
    end
    for (int s = 0; s < 4; s++)
      wait_finished(reservoir[s]);
    step(LEAD_CYCLES);

    // WINDOW
`ifdef PHB_RTL_PROBES
    activity_clear();
`endif
    open_window();
    step(window_cycles);
    close_window(ingress, egress, total);
`ifdef PHB_RTL_PROBES
    activity_report();
`endif
    $display("FIGURE ingress_gbps %0.2f", ingress);
    $display("FIGURE egress_gbps %0.2f", egress);
    $display("NOTE window: a reservoir of %0d cells forwarded and a backlog of %0d cells dropped a slice",
             reservoir_packets, backlog_packets);

    // RELEASE
    virus_hold_stop = 1'b1;
    wait_group(0);
    flush_contexts();
    drain();
    report_latency();
    drain();
    check_occupancy_zero("virus");
    check_counters();
  endtask

  // Every slice stores contexts of four 48-byte packets (one cell of three beats each) before any
  // verdict comes. The forward verdicts then follow back to back, one context of each slice in turn.
  // Tags 20 + 4c + s keep the contexts of slice s in directory bank s, so they reach the slice in port
  // order and long before its walker needs them. From its first egress beat to its last, each slice must
  // carry a beat in every cycle, whole contexts in verdict order.
  localparam int BACKLOG_CONTEXTS = 6;
  localparam int BACKLOG_PACKETS  = 4;
  localparam int BACKLOG_BYTES    = 48;

  task automatic test_backlog48();
    int     tags[4][BACKLOG_CONTEXTS];
    int     context_beats;
    int     beats;
    int     idle;
    int     missing;
    string  plural;
    int     gaps;
    int     position;
    longint span;
    longint worst_span;
    int     worst_beats;

    context_beats = BACKLOG_PACKETS * BACKLOG_BYTES / BEAT_BYTES;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < BACKLOG_CONTEXTS; c++)
        tags[s][c] = 20 + 4 * c + s;

    // BACKLOG
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < BACKLOG_CONTEXTS; c++)
        for (int p = 0; p < BACKLOG_PACKETS; p++)
          void'(queue_packet(s, tags[s][c], BACKLOG_BYTES));
    wait_ingress_idle();
    step(64);

    // RELEASE
    beat_log_on = 1'b1;
    for (int c = 0; c < BACKLOG_CONTEXTS; c++)
      for (int s = 0; s < 4; s++)
        queue_verdict(tags[s][c], ACTION_FORWARD);
    drain(4000);
    beat_log_on = 1'b0;

    // EGRESS RUNS
    worst_span = 0;
    worst_beats = 0;
    for (int s = 0; s < 4; s++) begin
      beats = beat_log_cycle[s].size();
      if (beats != context_beats * BACKLOG_CONTEXTS) begin
        fail($sformatf("slice %0d: %0d egress beats, expected %0d", s, beats, context_beats * BACKLOG_CONTEXTS));
        continue;
      end
      idle = 0;
      gaps = 0;
      for (int i = 0; i < beats; i++) begin
        position = i % context_beats;
        if (beat_log_tag[s][i] != tags[s][i / context_beats]) begin
          fail($sformatf("slice %0d: egress beat %0d carries tag %0d, expected beat %0d of %0d of tag %0d", s, i,
                         beat_log_tag[s][i], position + 1, context_beats, tags[s][i / context_beats]));
          break;
        end
        if (i > 0 && beat_log_cycle[s][i] != beat_log_cycle[s][i - 1] + 1) begin
          missing = int'(beat_log_cycle[s][i] - beat_log_cycle[s][i - 1] - 1);
          plural = (missing == 1) ? "" : "s";
          idle += missing;
          gaps++;
          if (gaps <= 2)
            fail($sformatf("slice %0d: egress idle for %0d cycle%s before beat %0d of %0d of context %0d (tag %0d)",
                           s, missing, plural, position + 1, context_beats, i / context_beats, tags[s][i / context_beats]));
        end
      end
      span = beat_log_cycle[s][beats - 1] - beat_log_cycle[s][0] + 1;
      $display("NOTE slice %0d: %0d beats of %0d contexts of four 48-byte packets in %0d cycles", s, beats,
               BACKLOG_CONTEXTS, span);
      if (idle != 0)
        fail($sformatf("slice %0d: %0d beats took %0d cycles, %0d of them idle in %0d gaps", s, beats, span, idle, gaps));
      if (span - beats >= worst_span - worst_beats) begin
        worst_span = span;
        worst_beats = beats;
      end
    end
    $display("FIGURE backlog48_beats %0d", worst_beats);
    $display("FIGURE backlog48_cycles %0d", worst_span);

    check_occupancy_zero("backlog48");
    check_counters();
  endtask

  // Every slice stores contexts of four 48-byte packets and then takes in more of them at line rate while
  // the stored ones are released, so ingress and egress are busy in the same cycles and every packet
  // costs the link port its own word, a tail rewrite and a walker read. Each new context gets its forward
  // 48 cycles after its last packet starts, and the stored contexts keep egress fed until those arrive.
  // Tags 4k + s keep slice s in directory bank s. Over the window each slice must take in and give out
  // at least 102 Gb/s, which is one beat a cycle less a few idle cycles.
  localparam int DUPLEX_STORED  = 12;     // contexts a slice before the first verdict
  localparam int DUPLEX_WARM    = 400;    // cycles from the first verdict to the window
  localparam int DUPLEX_WINDOW  = 1200;
  localparam real DUPLEX_GBPS   = 102.0;

  task automatic duplex48_slice(input int slice);
    int tag;
    packet_record packet;
    while (!traffic_stop) begin
      take_tag_wait(slice, NUM_TAGS - 4 + slice, 4, tag);
      if (tag < 0)
        break;
      for (int p = 0; p < BACKLOG_PACKETS; p++) begin
        while (tx_queue[slice].size() >= 2)
          step(1);
        packet = queue_packet(slice, tag, BACKLOG_BYTES);
      end
      plan_verdict(packet, 48, tag, ACTION_FORWARD);
      give_tag_after(packet, tag);
    end
  endtask

  task automatic test_duplex48();
    int     tags[4][DUPLEX_STORED];
    real    ns;
    real    in_rate;
    real    out_rate;
    real    in_worst;
    real    out_worst;
    longint in_fewest;
    longint out_fewest;

    // STORED CONTEXTS
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < DUPLEX_STORED; c++) begin
        take_tag_wait(s, NUM_TAGS - 4 + s, 4, tags[s][c]);
        for (int p = 0; p < BACKLOG_PACKETS; p++)
          void'(queue_packet(s, tags[s][c], BACKLOG_BYTES));
      end
    wait_ingress_idle();
    step(64);

    // RELEASE WITH NEW TRAFFIC
    for (int c = 0; c < DUPLEX_STORED; c++)
      for (int s = 0; s < 4; s++) begin
        queue_verdict(tags[s][c], ACTION_FORWARD);
        give_tag(tags[s][c]);
      end
    for (int s = 0; s < 4; s++) begin
      automatic int slice = s;
      running[0]++;
      fork
        begin
          duplex48_slice(slice);
          running[0]--;
        end
      join_none
    end
    step(DUPLEX_WARM);

    // WINDOW
    open_window();
    step(DUPLEX_WINDOW);
    window_open = 1'b0;
    ns = real'(cycle - window_start) * core_period_ns;
    in_worst = 1.0e9;
    out_worst = 1.0e9;
    in_fewest = DUPLEX_WINDOW;
    out_fewest = DUPLEX_WINDOW;
    for (int s = 0; s < 4; s++) begin
      in_rate = real'(window_in_bytes[s]) * 8.0 / ns;
      out_rate = real'(window_out_bytes[s]) * 8.0 / ns;
      $display("NOTE slice %0d duplex48 window of %0d cycles: %0d beats in (%0.2f Gb/s), %0d beats out (%0.2f Gb/s)", s,
               cycle - window_start, window_in_beats[s], in_rate, window_out_beats[s], out_rate);
      if (window_starved[s] != 0)
        fail($sformatf("bench: slice %0d: the sender ran out of data for %0d cycles of the duplex48 window", s,
                       window_starved[s]));
      if (in_rate < DUPLEX_GBPS || out_rate < DUPLEX_GBPS) begin
        $display("MISS duplex48 slice %0d: %0d beats in and %0d out in %0d cycles (%0.2f and %0.2f Gb/s, at least %0.1f each way)",
                 s, window_in_beats[s], window_out_beats[s], cycle - window_start, in_rate, out_rate, DUPLEX_GBPS);
        fail($sformatf("slice %0d: 48-byte packets in and out at %0.2f and %0.2f Gb/s, under %0.1f", s, in_rate, out_rate,
                       DUPLEX_GBPS));
      end
      if (in_rate < in_worst) begin
        in_worst = in_rate;
        in_fewest = window_in_beats[s];
      end
      if (out_rate < out_worst) begin
        out_worst = out_rate;
        out_fewest = window_out_beats[s];
      end
    end
    $display("FIGURE duplex48_cycles %0d", cycle - window_start);
    $display("FIGURE duplex48_in_beats %0d", in_fewest);
    $display("FIGURE duplex48_out_beats %0d", out_fewest);
    $display("FIGURE duplex48_in_gbps %0.2f", in_worst);
    $display("FIGURE duplex48_out_gbps %0.2f", out_worst);

    // DRAIN
    traffic_stop = 1'b1;
    wait_group(0);
    traffic_stop = 1'b0;
    drain(8000);
    check_occupancy_zero("duplex48");
    check_counters();
  endtask

  // Reads OCCUPANCY back to back through an idle drop walk of 120 cells, which a four-bank slice also
  // holds. Every read asked for later than the walk's length plus 30 cycles after the verdict must find
  // the walk over, and at one cell a cycle the cells freed between two reads are at least the shortest
  // time between their samples.
  task automatic check_drop_rate(input int slice);
    int tag;
    packet_record packet;
    logic [31:0] value;
    int cells;
    longint verdict_cycle;
    int samples[$];
    longint requested[$];
    longint acknowledged[$];
    int first;
    int last_index;
    take_tag_wait(0, NUM_TAGS - 1, 1, tag);
    for (int i = 0; i < 5; i++)
      packet = queue_packet(slice, tag, 3072);
    wait_finished(packet);
    step(100);
    cells = 5 * cells_of(3072);
    reg_read(REG_OCCUPANCY + slice, value);
    if (value[8:0] != cells || value[24:16] != 1)
      fail($sformatf("slice %0d OCCUPANCY %h before the drop, expected %0d cells and 1 flow", slice, value, cells));
    queue_verdict(tag, ACTION_DROP);
    wait_verdicts_sent();
    verdict_cycle = cycle;
    for (int i = 0; i < 12; i++) begin
      reg_read(REG_OCCUPANCY + slice, value);
      samples.push_back(value[8:0]);
      requested.push_back(reg_req_cycle);
      acknowledged.push_back(reg_ack_cycle);
      if (reg_req_cycle > verdict_cycle + cells + 30 && value[8:0] != 0)
        fail($sformatf("slice %0d: %0d cells still in use %0d cycles after a drop of %0d cells", slice, value[8:0],
                       reg_req_cycle - verdict_cycle, cells));
    end
    first = -1;
    last_index = -1;
    foreach (samples[i]) begin
      if (i > 0 && samples[i] > samples[i - 1])
        fail($sformatf("slice %0d: cells in use rose during a drop walk", slice));
      if (samples[i] > 0 && samples[i] < cells) begin
        if (first < 0)
          first = i;
        last_index = i;
      end
    end
    if (samples[samples.size() - 1] != 0)
      fail($sformatf("slice %0d: drop walk of %0d cells never ended", slice, cells));
    if (first >= 0 && last_index > first) begin
      if (samples[first] - samples[last_index] < requested[last_index] - acknowledged[first])
        fail($sformatf("slice %0d: drop walk freed %0d cells in at least %0d cycles", slice,
                       samples[first] - samples[last_index], requested[last_index] - acknowledged[first]));
      $display("NOTE slice %0d idle drop walk: %0d cells freed between reads %0d to %0d cycles apart", slice,
               samples[first] - samples[last_index], requested[last_index] - acknowledged[first],
               acknowledged[last_index] - requested[first]);
    end
    give_tag(tag);
  endtask

  // SLICE 0 ORDERING CASES

  // A drop closes the context of a tag and frees its flow while forwards of other tags fill the
  // stream walker behind held egress. A second drop of the old context waits in the FIFO behind
  // them until the reopened context has a packet in reception, on the same flow as the old one
  // when the lowest free flow is taken. That drop is stale and must not arm the packet. Each
  // round takes seven reception slots, so four rounds put the reopened packet in every slot.
  task automatic stale_verdict_case();
    int tag;
    int others[5];
    packet_record old_packet;
    packet_record other_packets[5];
    packet_record reopened;

    for (int round = 0; round < 4; round++) begin
      set_ready(0, READY_HOLD);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag);
      for (int i = 0; i < 5; i++)
        take_tag_wait(0, NUM_TAGS - 1, 1, others[i]);
      old_packet = queue_packet(0, tag, 300);
      for (int i = 0; i < 5; i++)
        other_packets[i] = queue_packet(0, others[i], 64);
      wait_finished(other_packets[4]);
      step(40);
      queue_verdict(others[0], ACTION_FORWARD);
      queue_verdict(others[1], ACTION_FORWARD);
      queue_verdict(tag, ACTION_DROP);
      for (int i = 2; i < 5; i++)
        queue_verdict(others[i], ACTION_FORWARD);
      queue_verdict(tag, ACTION_DROP);
      wait_verdicts_sent();
      step(40);
      reopened = queue_packet(0, tag, 4000);
      wait_started(reopened);
      step(60);
      set_ready(0, READY_ALWAYS);
      wait_finished(reopened);
      step(40);
      queue_verdict(tag, ACTION_FORWARD);
      wait_verdicts_sent();
      wait_egress_quiet(200, 20000);
      if (reopened.fate != FATE_RELEASED)
        fail($sformatf("packet %0d of a reopened context was taken by a drop of the closed one", reopened.id));
      give_tag(tag);
      for (int i = 0; i < 5; i++)
        give_tag(others[i]);
    end
  endtask

  // A forward arms a packet in reception whose walk then stalls behind held egress, and the next
  // packet of the tag keeps the context open. A drop of that packet must wait for the walk.
  task automatic held_walk_case();
    int tag;
    packet_record walked;
    packet_record joined;
    longint drops_before;
    longint drops_after;

    set_ready(0, READY_HOLD);
    take_tag_wait(0, NUM_TAGS - 1, 1, tag);
    walked = queue_packet(0, tag, 3000);
    joined = queue_packet(0, tag, 500);
    plan_verdict(walked, 40, tag, ACTION_FORWARD);
    wait_finished(joined);
    step(60);
    read_counter(REG_SLICE_EVENT + EVENT_PACKET_DROP, drops_before);
    queue_verdict(tag, ACTION_DROP);
    wait_verdicts_sent();
    step(300);
    read_counter(REG_SLICE_EVENT + EVENT_PACKET_DROP, drops_after);
    if (drops_after != drops_before)
      fail("slice 0 dropped a packet while the stream walker still released one of its context");
    set_ready(0, READY_ALWAYS);
    wait_egress_quiet(200, 20000);
    give_tag(tag);
  endtask

  // A forward of tag T takes a chain of three packets. It waits for the stream walker behind two walks
  // held by egress, so the next packet of T starts after it and is in reception at its decision, and the
  // context stays open. Egress is held again once T's walk is on the port, and a drop of that packet must
  // then wait until the walk is done.
  task automatic walk_hold_case(input int slice);
    int tag;
    int others[2];
    packet_record ahead[2];
    packet_record chain[3];
    packet_record later;
    int drop_counter;
    longint drops_before;
    longint drops_held;
    longint drops_after;

    drop_counter = REG_SLICE_EVENT + 8 * slice + EVENT_PACKET_DROP;
    set_ready(slice, READY_HOLD);
    take_tag_wait(0, NUM_TAGS - 1, 1, tag);
    for (int i = 0; i < 2; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, others[i]);
      ahead[i] = queue_packet(slice, others[i], 1024);
    end
    for (int i = 0; i < 3; i++)
      chain[i] = queue_packet(slice, tag, 1500);
    wait_finished(chain[2]);
    step(40);

    // T's forward behind two walks
    queue_verdict(others[0], ACTION_FORWARD);
    queue_verdict(others[1], ACTION_FORWARD);
    queue_verdict(tag, ACTION_FORWARD);
    wait_verdicts_sent();
    later = queue_packet(slice, tag, 1024);
    wait_started(later);
    step(4);
    tx_valid_percent[slice] = 0;
    step(40);
    if (later.finished || ahead[0].fate != FATE_WAITING)
      fail($sformatf("bench: slice %0d: packet %0d finished or walk of tag %0d ended before egress was let go", slice,
                     later.id, others[0]));

    // T's walk on the port, then held
    set_ready(slice, READY_ALWAYS);
    while (!(rx_packet[slice] != null && rx_packet[slice].tag == tag) && cycle - later.first_cycle < 4000)
      step(1);
    set_ready(slice, READY_HOLD);
    if (rx_packet[slice] != chain[0])
      fail($sformatf("bench: slice %0d: the walk of tag %0d never reached egress", slice, tag));
    tx_valid_percent[slice] = 100;
    wait_finished(later);
    step(60);

    read_counter(drop_counter, drops_before);
    queue_verdict(tag, ACTION_DROP);
    wait_verdicts_sent();
    step(300);
    read_counter(drop_counter, drops_held);
    if (chain[2].fate != FATE_WAITING)
      fail($sformatf("bench: slice %0d: the walk of tag %0d ended while egress was held", slice, tag));
    if (drops_held != drops_before)
      fail($sformatf("slice %0d: packet %0d of tag %0d dropped while the stream walker still released packets of its context",
                     slice, later.id, tag));

    set_ready(slice, READY_ALWAYS);
    wait_egress_quiet(200, 20000);
    read_counter(drop_counter, drops_after);
    if (drops_after != drops_before + 1)
      fail($sformatf("slice %0d: packet_drop rose by %0d after the walk of tag %0d, expected 1", slice,
                     drops_after - drops_before, tag));
    give_tag(tag);
    for (int i = 0; i < 2; i++)
      give_tag(others[i]);
  endtask

  // A drop of tag A walks 72 cells while A's next packet is in reception, so the drop walker holds A's
  // flow f for the whole walk. A forward of tag C on flow f + 2, accepted about 16 cycles after the drop,
  // must not wait for the walk, and its first beat must leave within the verdict latency of 12 cycles.
  task automatic drop_hold_case();
    int tags[3];
    int flows[3];
    int epoch;
    packet_record packets[3];
    packet_record held;
    longint latency;

    for (int i = 0; i < 3; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
      packets[i] = queue_packet(0, tags[i], (i == 0) ? 9216 : 64);
    end
    wait_finished(packets[2]);
    step(40);
    for (int i = 0; i < 3; i++)
      read_entry(tags[i], flows[i], epoch);
    if ((flows[0] & 2) != 0 || flows[2] != flows[0] + 2)
      fail($sformatf("bench: flows %0d, %0d and %0d where the case needs f, any and f + 2 with bit 1 of f clear",
                     flows[0], flows[1], flows[2]));

    // Second packet of A held in reception
    held = queue_packet(0, tags[0], 1024);
    wait_started(held);
    step(20);
    tx_valid_percent[0] = 0;

    probe_packet = packets[2];
    probe_accept_cycle = -1;
    probe_release_cycle = -1;
    queue_verdict(tags[0], ACTION_DROP);
    wait_verdicts_sent();
    vd_queue.push_back('{tags[2], ACTION_FORWARD, 0, 0, cycle + 15, 1'b1});
    wait_verdicts_sent();
    while (probe_release_cycle < 0 && cycle - probe_accept_cycle < 2000)
      step(1);
    latency = (probe_release_cycle < 0) ? 9999 : probe_release_cycle - probe_accept_cycle;
    probe_packet = null;
    $display("NOTE slice 0 verdict latency %0d cycles on flow %0d during a held drop walk of flow %0d", latency,
             flows[2], flows[0]);
    if (latency > 12)
      fail($sformatf("slice 0: a forward on flow %0d waited %0d cycles for a drop walk of flow %0d", flows[2], latency,
                     flows[0]));

    tx_valid_percent[0] = 100;
    wait_finished(held);
    step(40);
    queue_verdict(tags[1], ACTION_FORWARD);
    wait_verdicts_sent();
    wait_egress_quiet(200, 20000);
    for (int i = 0; i < 3; i++)
      give_tag(tags[i]);
  endtask

  // Oversize packets armed in reception fill every reception slot; each may leave only after
  // its discarded tail has been accepted
  task automatic oversize_armed_case();
    int tags[4];
    packet_record packets[4];

    for (int i = 0; i < 4; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
      packets[i] = queue_packet(0, tags[i], 16000);
      plan_verdict(packets[i], 40, tags[i], ACTION_FORWARD);
    end
    wait_finished(packets[3]);
    wait_verdicts_sent();
    wait_egress_quiet(200, 20000);
    for (int i = 0; i < 4; i++)
      give_tag(tags[i]);
  endtask

  // DROP QUEUE ENTRIES

  // A drop of tag A takes P1 and arms P2, which is in reception, and P2's run keeps A open because P3
  // has started behind it. Both runs hold A's flow and are soon done. Drops of X1 (72 cells) and X2
  // follow, and 15 cycles later a forward of A covers P3 while X1 is walked and X2 waits. Neither holds
  // A's flow, so the forward must leave within the verdict latency of 12 cycles. Round r starts with r
  // one-cell drops, so P2's run meets every entry of the drop queue over four rounds.
  task automatic drop_queue_case(input int slice);
    int tag_a;
    int tag_x1;
    int tag_x2;
    int filler;
    packet_record first;
    packet_record held;
    packet_record third;
    packet_record walked;
    packet_record waiting;
    packet_record packet;
    longint latency;

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < round; i++) begin
        take_tag_wait(0, NUM_TAGS - 1, 1, filler);
        packet = queue_packet(slice, filler, 64);
        plan_verdict(packet, 40, filler, ACTION_DROP);
        give_tag_after(packet, filler);
      end
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_a);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_x1);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_x2);
      walked = queue_packet(slice, tag_x1, 9216);
      waiting = queue_packet(slice, tag_x2, 64);
      first = queue_packet(slice, tag_a, 64);
      wait_finished(first);
      wait_verdicts_sent();
      step(40);

      // P2 stops in reception, and P3 follows it once ingress resumes
      held = queue_packet(slice, tag_a, 1024);
      third = queue_packet(slice, tag_a, 64);
      wait_started(held);
      step(20);
      tx_valid_percent[slice] = 0;
      step(4);
      if (held.finished)
        fail($sformatf("bench: packet %0d finished before ingress was held", held.id));
      queue_verdict(tag_a, ACTION_DROP);
      wait_verdicts_sent();
      step(30);
      tx_valid_percent[slice] = 100;
      wait_finished(third);
      step(60);

      probe_packet = third;
      probe_accept_cycle = -1;
      probe_release_cycle = -1;
      queue_verdict(tag_x1, ACTION_DROP);
      queue_verdict(tag_x2, ACTION_DROP);
      wait_verdicts_sent();
      vd_queue.push_back('{tag_a, ACTION_FORWARD, 0, 0, cycle + 15, 1'b1});
      wait_verdicts_sent();
      while (probe_release_cycle < 0 && cycle - probe_accept_cycle < 2000)
        step(1);
      latency = (probe_release_cycle < 0) ? 9999 : probe_release_cycle - probe_accept_cycle;
      probe_packet = null;
      if (latency > 12)
        fail($sformatf("slice %0d: a forward of tag %0d waited %0d cycles behind drops of other flows (round %0d)", slice,
                       tag_a, latency, round));
      wait_egress_quiet(200, 20000);
      give_tag(tag_a);
      give_tag(tag_x1);
      give_tag(tag_x2);
    end
  endtask

  task automatic test_actions();
    int tags[8];
    packet_record enable_first[4];
    packet_record enable_second[4];
    packet_record packet;
    packet_record first;
    packet_record second;
    logic [31:0] value;
    longint count;

    stale_verdict_case();
    held_walk_case();
    for (int s = 0; s < 4; s++)
      walk_hold_case(s);
    drop_hold_case();
    oversize_armed_case();
    for (int s = 0; s < 4; s++)
      drop_queue_case(s);

    // Forward, truncate and drop, ruled out of arrival order on slice 0
    for (int i = 0; i < 8; i++)
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
    packet = queue_packet(0, tags[0], 1000);
    packet = queue_packet(0, tags[0], 64);
    packet = queue_packet(0, tags[1], 300);
    packet = queue_packet(0, tags[1], 1500);
    packet = queue_packet(0, tags[2], 3000);
    packet = queue_packet(0, tags[3], 200);
    packet = queue_packet(0, tags[3], 129);
    packet = queue_packet(0, tags[4], 1);
    packet = queue_packet(0, tags[4], 17);
    packet = queue_packet(0, tags[5], 700);
    packet = queue_packet(0, tags[6], 256);
    packet = queue_packet(0, tags[7], 5000);
    wait_finished(packet);
    step(40);
    queue_verdict(tags[7], ACTION_TRUNCATE, 200);       // mid-cell and mid-beat
    queue_verdict(tags[6], ACTION_TRUNCATE, 128);       // cell boundary
    queue_verdict(tags[5], ACTION_TRUNCATE, 5000);      // beyond the packet, released whole
    queue_verdict(tags[4], ACTION_FORWARD);
    queue_verdict(tags[3], ACTION_TRUNCATE, 0);         // nothing released, freed as a drop
    queue_verdict(tags[2], ACTION_TRUNCATE, 1000);      // mid-cell and mid-beat, rest to the drop walker
    queue_verdict(tags[1], ACTION_DROP);
    queue_verdict(tags[0], ACTION_TRUNCATE, 16);        // beat boundary
    wait_verdicts_sent();
    for (int i = 0; i < 8; i++)
      give_tag(tags[i]);

    // Forward then drop while the packet is in reception on slice 1
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    first = queue_packet(1, tags[0], 6000);
    wait_started(first);
    step(30);
    queue_verdict(tags[0], ACTION_FORWARD);
    step(30);
    queue_verdict(tags[0], ACTION_DROP);
    wait_verdicts_sent();
    if (first.finished)
      fail("packet finished before the second verdict; the case did not arise");
    wait_finished(first);

    // A truncate armed on packets in reception on slice 2
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[1]);
    first = queue_packet(2, tags[1], 4000);
    wait_started(first);
    step(20);
    queue_verdict(tags[1], ACTION_TRUNCATE, 300);
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[2]);
    second = queue_packet(2, tags[2], 2000);
    wait_started(second);
    step(20);
    queue_verdict(tags[2], ACTION_TRUNCATE, 1000);
    wait_finished(second);
    for (int i = 0; i < 3; i++)
      give_tag(tags[i]);

    // A packet of the same flow joins during a stream walk and during a drop walk on slice 3
    set_ready(3, READY_RANDOM, 30);
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    first = queue_packet(3, tags[0], 9000);
    wait_finished(first);
    step(40);
    queue_verdict(tags[0], ACTION_FORWARD);
    wait_verdicts_sent();
    second = queue_packet(3, tags[0], 500);
    packet = queue_packet(3, tags[0], 64);
    wait_finished(packet);
    if (first.fate != FATE_WAITING)
      fail("stream walk ended before the later packets joined; the case did not arise");
    while (first.fate == FATE_WAITING)
      step(1);
    step(200);
    if (second.fate != FATE_WAITING || packet.fate != FATE_WAITING)
      fail("packets that joined during a stream walk left with it");
    queue_verdict(tags[0], ACTION_FORWARD);
    set_ready(3, READY_ALWAYS);
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[1]);
    first = queue_packet(3, tags[1], 9216);
    wait_finished(first);
    step(40);
    queue_verdict(tags[1], ACTION_DROP);
    wait_verdicts_sent();
    second = queue_packet(3, tags[1], 64);
    packet = queue_packet(3, tags[1], 100);
    wait_finished(packet);
    step(60);
    queue_verdict(tags[1], ACTION_FORWARD);
    give_tag(tags[0]);
    give_tag(tags[1]);
    wait_verdicts_sent();
    wait_egress_quiet(200, 20000);

    // Egress and ingress enables
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    packet = queue_packet(1, tags[0], 500);
    wait_finished(packet);
    reg_write_ok(REG_CONTROL, 32'h1);
    step(30);
    queue_verdict(tags[0], ACTION_FORWARD);
    count = released_count;
    step(300);
    if (released_count != count)
      fail("a packet was released while CONTROL.egress_enable was low");
    reg_write_ok(REG_CONTROL, 32'h3);
    give_tag(tags[0]);
    for (int s = 0; s < 4; s++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[s]);
      enable_first[s] = queue_packet(s, tags[s], 2000);
    end
    for (int s = 0; s < 4; s++)
      wait_started(enable_first[s]);
    reg_write_ok(REG_CONTROL, 32'h2);
    for (int s = 0; s < 4; s++)
      enable_second[s] = queue_packet(s, tags[s], 1024);
    step(200);
    for (int s = 0; s < 4; s++) begin
      if (!enable_first[s].finished)
        fail($sformatf("slice %0d: ingress_enable low stopped a packet in the middle", s));
      if (enable_second[s].started && (tx_packet[s] != enable_second[s] || tx_beat[s] > 5))
        fail($sformatf("slice %0d: %0d beats of a packet taken while CONTROL.ingress_enable was low", s, tx_beat[s]));
    end
    reg_write_ok(REG_CONTROL, 32'h3);
    for (int s = 0; s < 4; s++)
      wait_finished(enable_second[s]);
    step(40);
    for (int s = 0; s < 4; s++) begin
      queue_verdict(tags[s], ACTION_FORWARD);
      give_tag(tags[s]);
    end
    wait_verdicts_sent();
    wait_egress_quiet(200, 20000);

    // Idle drop walk
    check_drop_rate(0);
    check_drop_rate(3);

    finish_phase("actions");
    reg_read(REG_SLICE_EVENT + 8 * 1 + EVENT_VERDICT_EMPTY, value);
    if (value != 1)
      fail($sformatf("slice 1 verdict_empty reads %0d after a drop behind an armed forward, expected 1", value));
  endtask

  task automatic test_walk_hold();
    for (int s = 0; s < 4; s++)
      walk_hold_case(s);
    finish_phase("walk_hold");
  endtask

  task automatic test_timeout();
    int tags[16];
    packet_record packets[16];
    packet_record extra;
    longint open_cycle[16];
    longint early;
    longint late;
    longint timeouts;
    longint timeouts_after;
    longint drops;
    longint drops_after;
    int collisions;
    int freed;

    // Default actions: slice 0 forward, 1 truncate, 2 drop, 3 forward
    reg_write_ok(REG_PRESCALE, 15);
    reg_write_ok(REG_DEFAULT_ACTION, 32'h24);
    reg_write_ok(REG_DEFAULT_LENGTH, 100);
    reg_write_ok(REG_TIMEOUT, 10);
    for (int s = 0; s < 4; s++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[s]);
      packets[s] = queue_packet(s, tags[s], 300);
      extra = queue_packet(s, tags[s], 700);
    end
    wait_ingress_idle();
    for (int s = 0; s < 4; s++) begin
      early = packets[s].first_cycle + 16 * 10 - 16;
      late = packets[s].first_cycle + 16 * 10 + 600;
      void'(model.scanner_verdict(tags[s], (s == 1) ? ACTION_TRUNCATE : (s == 2) ? ACTION_DROP : ACTION_FORWARD,
                                  100, early, late, 1'b0));
    end
    step(16 * 10 + 700);
    for (int s = 0; s < 4; s++) begin
      if (s != 2 && packets[s].fate != FATE_RELEASED)
        fail($sformatf("slice %0d: context not released by its timeout", s));
      if (s != 2 && packets[s].fate == FATE_RELEASED && packets[s].done_cycle < packets[s].first_cycle + 16 * 10 - 16)
        fail($sformatf("slice %0d: timeout released the context %0d cycles after its open, before 10 ticks", s,
                       packets[s].done_cycle - packets[s].first_cycle));
      give_tag(tags[s]);
    end
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    if (timeouts != 4)
      fail($sformatf("timeout counter reads %0d after four timeouts", timeouts));

    // Timeouts colliding with verdicts: drop by default, forward by verdict, at offsets around the expiry
    reg_write_ok(REG_DEFAULT_ACTION, 32'hAA);
    step(20);
    collisions = 0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 2; i++)
        take_tag_wait(0, NUM_TAGS - 1, 1, tags[2 * k + i]);
      packets[2 * k] = queue_packet(k % 4, tags[2 * k], 64 + 16 * k);
      packets[2 * k + 1] = queue_packet(k % 4, tags[2 * k + 1], 64);
    end
    wait_ingress_idle();
    // The model takes each scanner verdict as optional, anywhere after 10 ticks
    for (int k = 0; k < 16; k++) begin
      void'(model.scanner_verdict(tags[k], ACTION_DROP, 0, packets[k].first_cycle + 16 * 10 - 16,
                                  packets[k].first_cycle + 16 * 10 + 2000, 1'b1));
      collisions++;
    end
    // Each verdict lands from 24 cycles before to 36 after the nominal expiry
    for (int k = 0; k < 16; k++) begin
      automatic int index = k;
      automatic longint target = packets[k].first_cycle + 16 * 10 - 24 + 4 * k;
      running[2]++;
      fork
        begin
          while (cycle < target)
            step(1);
          queue_verdict(tags[index], ACTION_FORWARD);
          running[2]--;
        end
      join_none
    end
    wait_group(2);
    wait_verdicts_sent();
    step(600);
    freed = 0;
    for (int k = 0; k < 16; k++) begin
      if (packets[k].fate == FATE_WAITING)
        freed++;
      give_tag(tags[k]);
    end
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts_after);
    if (timeouts_after - timeouts != freed)
      fail($sformatf("%0d colliding contexts were dropped but the timeout counter rose by %0d", freed, timeouts_after - timeouts));
    $display("NOTE %0d of %0d verdicts collided with a timeout that went first", freed, collisions);

    // A timeout of 0 stops the scanner, and a context opened meanwhile times out once it is set again
    reg_write_ok(REG_TIMEOUT, 0);
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    packets[0] = queue_packet(1, tags[0], 128);
    step(16 * 10 * 4);
    if (packets[0].fate != FATE_WAITING)
      fail("a context was released with TIMEOUT at 0");
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    read_counter(REG_SLICE_EVENT + 8 * 1 + EVENT_PACKET_DROP, drops);
    reg_write_ok(REG_TIMEOUT, 10);
    void'(model.scanner_verdict(tags[0], ACTION_DROP, 0, reg_ack_cycle - 60, reg_ack_cycle + 600, 1'b0));
    step(600);
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts_after);
    read_counter(REG_SLICE_EVENT + 8 * 1 + EVENT_PACKET_DROP, drops_after);
    if (timeouts_after != timeouts + 1 || drops_after != drops + 1)
      fail($sformatf("a context opened while TIMEOUT was 0 gave %0d timeouts and %0d drops in the 600 cycles after TIMEOUT was set",
                     timeouts_after - timeouts, drops_after - drops));
    reg_write_ok(REG_TIMEOUT, 0);
    give_tag(tags[0]);

    // The same with TIMEOUT set while the context is still young: it expires 40 ticks after its open
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    packets[0] = queue_packet(2, tags[0], 128);
    wait_started(packets[0]);
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    read_counter(REG_SLICE_EVENT + 8 * 2 + EVENT_PACKET_DROP, drops);
    reg_write_ok(REG_TIMEOUT, 40);
    early = packets[0].first_cycle + 16 * 40 - 16;
    late = packets[0].first_cycle + 16 * 40 + 600;
    void'(model.scanner_verdict(tags[0], ACTION_DROP, 0, early, late, 1'b0));
    while (cycle < late)
      step(1);
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts_after);
    read_counter(REG_SLICE_EVENT + 8 * 2 + EVENT_PACKET_DROP, drops_after);
    if (timeouts_after != timeouts + 1 || drops_after != drops + 1)
      fail($sformatf("a context opened while TIMEOUT was 0 and set to 40 ticks after it gave %0d timeouts and %0d drops by %0d cycles after its open",
                     timeouts_after - timeouts, drops_after - drops, late - packets[0].first_cycle));
    reg_write_ok(REG_TIMEOUT, 0);
    give_tag(tags[0]);

    // A context left open past the stamp's wrap of 4,096 ticks while TIMEOUT is 0 times out as soon as
    // it is set. PRESCALE 12 is the smallest the contract allows, so the wait is as short as it can be.
    reg_write_ok(REG_PRESCALE, 12);
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    packets[0] = queue_packet(3, tags[0], 128);
    wait_started(packets[0]);
    while (cycle < packets[0].first_cycle + 13 * 4100)
      step(16);
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    read_counter(REG_SLICE_EVENT + 8 * 3 + EVENT_PACKET_DROP, drops);
    reg_write_ok(REG_TIMEOUT, 100);
    void'(model.scanner_verdict(tags[0], ACTION_DROP, 0, reg_ack_cycle - 60, reg_ack_cycle + 600, 1'b0));
    step(600);
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts_after);
    read_counter(REG_SLICE_EVENT + 8 * 3 + EVENT_PACKET_DROP, drops_after);
    if (timeouts_after != timeouts + 1 || drops_after != drops + 1)
      fail($sformatf("a context open 4,100 ticks with TIMEOUT at 0 gave %0d timeouts and %0d drops in the 600 cycles after TIMEOUT was set",
                     timeouts_after - timeouts, drops_after - drops));
    reg_write_ok(REG_TIMEOUT, 0);
    reg_write_ok(REG_PRESCALE, 15);
    give_tag(tags[0]);

    stale_sweep(3);
    finish_phase("timeout");
  endtask

  // Context A is dropped while slice egress is held behind a long forward. A second verdict for A
  // lands at growing distances from the drop, around the close, while a new context takes the flow
  // A gave back (or A itself reopens). Neither may be touched by A's late verdict.
  task automatic stale_sweep(input int slice);
    int blocker;
    int tag_a;
    int tag_b;
    packet_record packet_a;
    packet_record packet_b;
    packet_record packet_c;
    longint stale;
    for (int k = 0; k < 12; k++) begin
      set_ready(slice, READY_HOLD);
      take_tag_wait(0, NUM_TAGS - 1, 1, blocker);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_a);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_b);
      packet_c = queue_packet(slice, blocker, 2000);
      packet_a = queue_packet(slice, tag_a, 64 + 128 * (k % 3));
      wait_finished(packet_a);
      step(30);
      queue_verdict(blocker, ACTION_FORWARD);
      queue_verdict(tag_a, ACTION_DROP);
      vd_queue.push_back('{tag_a, (k % 4 < 2) ? ACTION_FORWARD : ACTION_DROP, 0, 0, cycle + 1 + k, 1'b0});
      packet_b = queue_packet(slice, (k % 2) ? tag_a : tag_b, 64, 1'b0, KEEP_CONTIGUOUS, 2 + k);
      wait_verdicts_sent();
      wait_finished(packet_b);
      step(100);
      set_ready(slice, READY_ALWAYS);
      step(400);
      if (packet_b.fate != FATE_WAITING && packet_b.sure_cover < 0 && (k % 2) == 0)
        fail($sformatf("late verdict for tag %0d touched packet %0d of tag %0d", tag_a, packet_b.id, packet_b.tag));
      queue_verdict(packet_b.tag, ACTION_FORWARD);
      wait_verdicts_sent();
      give_tag(blocker);
      give_tag(tag_a);
      give_tag(tag_b);
    end
    wait_egress_quiet(200, 8000);
    read_counter(REG_SLICE_EVENT + 8 * slice + EVENT_VERDICT_STALE, stale);
    $display("NOTE slice %0d: %0d late verdicts counted stale", slice, stale);
  endtask

  // A packet of 2,049 beats, longer than a slice holds, arrives on slice 0 while a parked context
  // holds all but about 40 of its cells, and another on the empty slice 1. Slice 0 must hold
  // in_tready low until the timeout forwards the parked context, and both long packets are stored
  // to 9,216 bytes and then released by their own timeouts. A build with fewer cells a slice gives
  // its count with +slice_cells.
  task automatic full_slice_case();
    localparam int TIMEOUT_TICKS = 150;
    localparam int LONG_BYTES = 2049 * BEAT_BYTES;
    int cells;
    int parked_count;
    int tags[3];
    packet_record parked[$];
    packet_record long_packet;
    packet_record empty_slice_packet;
    longint expiry;

    if (!$value$plusargs("slice_cells=%d", cells))
      cells = 256;
    parked_count = (cells - 40) / cells_of(MAX_PACKET_BYTES);
    reg_write_ok(REG_PRESCALE, 15);
    reg_write_ok(REG_DEFAULT_ACTION, 32'h0);
    reg_write_ok(REG_TIMEOUT, TIMEOUT_TICKS);
    for (int i = 0; i < 3; i++)
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
    for (int i = 0; i < parked_count; i++)
      parked.push_back(queue_packet(0, tags[0], MAX_PACKET_BYTES));
    long_packet = queue_packet(0, tags[1], LONG_BYTES);
    empty_slice_packet = queue_packet(1, tags[2], LONG_BYTES);
    wait_started(long_packet);
    expiry = parked[0].first_cycle + 16 * TIMEOUT_TICKS;
    void'(model.scanner_verdict(tags[0], ACTION_FORWARD, 0, expiry - 16, expiry + 600, 1'b0));
    void'(model.scanner_verdict(tags[2], ACTION_FORWARD, 0, empty_slice_packet.first_cycle + 16 * TIMEOUT_TICKS - 16,
                                empty_slice_packet.first_cycle + 16 * TIMEOUT_TICKS + 600, 1'b0));
    void'(model.scanner_verdict(tags[1], ACTION_FORWARD, 0, long_packet.first_cycle + 16 * TIMEOUT_TICKS - 16,
                                long_packet.first_cycle + 16 * TIMEOUT_TICKS + 600, 1'b0));
    while (cycle < expiry - 100)
      step(1);
    if (long_packet.finished || in_stalled[0] == 0)
      fail("bench: slice 0 took the long packet before the parked context timed out; the case did not arise");
    wait_finished(long_packet);
    wait_finished(empty_slice_packet);
    while (long_packet.fate == FATE_WAITING && cycle < long_packet.first_cycle + 16 * TIMEOUT_TICKS + 2000)
      step(8);
    wait_egress_quiet(200, 8000);

    // Each timeout comes within a sweep of its expiry. The stalled packet then needs about 2,300 cycles
    // to take its last beats and leave behind the parked chain.
    if (long_packet.fate != FATE_RELEASED || empty_slice_packet.fate != FATE_RELEASED)
      fail("a packet of 2,049 beats was not released by its timeout");
    else if (long_packet.done_cycle > expiry + 4000 ||
             empty_slice_packet.done_cycle > empty_slice_packet.first_cycle + 16 * TIMEOUT_TICKS + 1500)
      fail($sformatf("packets of 2,049 beats released %0d and %0d cycles after their open, with a timeout of %0d cycles",
                     long_packet.done_cycle - long_packet.first_cycle,
                     empty_slice_packet.done_cycle - empty_slice_packet.first_cycle, 16 * TIMEOUT_TICKS));
    reg_write_ok(REG_TIMEOUT, 0);
    reg_write_ok(REG_DEFAULT_ACTION, 32'hAA);
    reg_write_ok(REG_PRESCALE, 32'hFF);
    for (int i = 0; i < 3; i++)
      give_tag(tags[i]);
  endtask

  task automatic test_errors();
    int tags[8];
    packet_record packet;
    packet_record held;
    packet_record other[4];
    logic [31:0] value;
    longint count;
    int unmapped[10] = '{'h00B, 'h00F, 'h038, 'h03F, 'h044, 'h04F, 'h055, 'h0FF, 'h800, 'hFFF};
    int read_only[7] = '{REG_ID, REG_BIST_STATUS, REG_DIR_ENTRY, REG_DIR_STATE, REG_OCCUPANCY + 2,
                         REG_BIST_FAIL + 1, REG_BIST_FAIL_TOP};
    int oversize[3] = '{9300, 9216, 10000};

    // Register reset values
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_CONTROL, 32'h3, "reset value");
    reg_expect(REG_BIST_CONTROL, 32'h0, "reset value");
    reg_expect(REG_BIST_STATUS, 32'h0, "reset value");
    reg_expect(REG_TIMEOUT, 32'h0, "reset value");
    reg_expect(REG_PRESCALE, 32'hFF, "reset value");
    reg_expect(REG_DEFAULT_ACTION, 32'hAA, "reset value");
    reg_expect(REG_DEFAULT_LENGTH, 32'h0, "reset value");
    reg_expect(REG_DIR_INDEX, 32'h0, "reset value");
    reg_expect(REG_DIR_STATE, 32'h0, "reset value");
    for (int a = REG_SLICE_EVENT; a < REG_SLICE_EVENT + 32; a++)
      reg_expect(a, 32'h0, "reset value");
    for (int a = REG_TOP_EVENT; a < REG_TOP_EVENT + 8; a++)
      reg_expect(a, 32'h0, "reset value");
    for (int s = 0; s < 4; s++) begin
      reg_expect(REG_OCCUPANCY + s, 32'h0, "reset value");
      reg_expect(REG_BIST_FAIL + s, 32'h0, "reset value");
    end
    reg_expect(REG_BIST_FAIL_TOP, 32'h0, "reset value");

    // Reserved bits, unmapped addresses and read-only registers
    reg_write_ok(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h3, "reserved bits");
    reg_write_ok(REG_TIMEOUT, 32'hFFFF_F800);
    reg_expect(REG_TIMEOUT, 32'h0, "reserved bits");
    reg_write_ok(REG_PRESCALE, 32'hFFFF_FFFF);
    reg_expect(REG_PRESCALE, 32'hFFFF, "reserved bits");
    reg_write_ok(REG_PRESCALE, 32'hFF);
    reg_write_ok(REG_DEFAULT_LENGTH, 32'hFFFF_FFFF);
    reg_expect(REG_DEFAULT_LENGTH, 32'h3FFF, "reserved bits");
    reg_write_ok(REG_DEFAULT_LENGTH, 32'h0);
    reg_write_ok(REG_DIR_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_DIR_INDEX, 32'h3FF, "reserved bits");
    reg_write_ok(REG_DEFAULT_ACTION, 32'hFFFF_FF12);
    reg_expect(REG_DEFAULT_ACTION, 32'h12, "reserved bits");
    reg_expect_error(1'b1, REG_DEFAULT_ACTION, 32'h0000_0030);
    reg_expect(REG_DEFAULT_ACTION, 32'h12, "DEFAULT_ACTION after a write of action 3");
    reg_expect_error(1'b1, REG_DEFAULT_ACTION, 32'h0000_00C0);
    reg_write_ok(REG_DEFAULT_ACTION, 32'hAA);
    reg_write_ok(REG_BIST_CONTROL, 32'h0);
    reg_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL");
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], 32'h0);
      reg_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i])
      reg_expect_error(1'b1, read_only[i], 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_DIR_STATE, 32'h0, "DIR_STATE after a write");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    reg_expect(REG_OCCUPANCY + 2, 32'h0, "OCCUPANCY after a write");

    // Reserved action, then a real verdict
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[0]);
    packet = queue_packet(0, tags[0], 400);
    wait_finished(packet);
    step(30);
    queue_verdict(tags[0], ACTION_RESERVED, 100, 1'b0, 6'h2A);
    wait_verdicts_sent();
    step(200);
    queue_verdict(tags[0], ACTION_FORWARD, 0, 1'b0, 6'h15);
    give_tag(tags[0]);

    // Verdict for an idle tag
    queue_verdict(1000, ACTION_FORWARD);
    wait_verdicts_sent();
    wait_egress_quiet(100, 4000);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, count);
    if (count != 1)
      fail($sformatf("verdict_idle reads %0d after one verdict for an idle tag", count));

    // A verdict that covers nothing: the packet in reception is armed by the first
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[1]);
    packet = queue_packet(2, tags[1], 3000);
    wait_started(packet);
    step(20);
    queue_verdict(tags[1], ACTION_FORWARD);
    step(20);
    queue_verdict(tags[1], ACTION_FORWARD);
    wait_finished(packet);
    give_tag(tags[1]);
    wait_egress_quiet(100, 4000);
    read_counter(REG_SLICE_EVENT + 8 * 2 + EVENT_VERDICT_EMPTY, count);
    if (count != 1)
      fail($sformatf("slice 2 verdict_empty reads %0d after a verdict behind an armed one", count));

    // Mismatch: the tag is open on slice 0, the same tag arrives on slices 1 to 3
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[2]);
    held = queue_packet(0, tags[2], 256);
    wait_started(held);
    step(20);
    for (int s = 1; s < 4; s++)
      other[s] = queue_packet(s, tags[2], 100 * s + 50);
    for (int s = 1; s < 4; s++)
      wait_finished(other[s]);
    for (int s = 1; s < 4; s++)
      if (!other[s].mismatch)
        fail("bench: mismatch packet not marked by the model");
    step(100);
    reg_write_ok(REG_DIR_INDEX, tags[2]);
    reg_read(REG_DIR_STATE, value);
    if (value[0] !== 1'b1)
      fail($sformatf("DIR_STATE %h for a tag open on slice 0", value));
    reg_read(REG_DIR_ENTRY, value);
    if (value[1:0] !== 2'd0 || value[31:30] !== 2'd2)
      fail($sformatf("DIR_ENTRY %h for a tag open on slice 0 with default drop", value));
    queue_verdict(tags[2], ACTION_FORWARD);
    wait_verdicts_sent();
    give_tag(tags[2]);

    // Oversize packets, cut at 9,216 bytes
    foreach (oversize[i]) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[3]);
      packet = queue_packet(1, tags[3], oversize[i]);
      wait_finished(packet);
      step(40);
      queue_verdict(tags[3], ACTION_FORWARD);
      give_tag(tags[3]);
      wait_verdicts_sent();
      wait_egress_quiet(100, 4000);
    end
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[4]);
    packet = queue_packet(3, tags[4], 9500);
    wait_finished(packet);
    step(40);
    queue_verdict(tags[4], ACTION_TRUNCATE, 9300);
    give_tag(tags[4]);

    // Last beats with TKEEP zero or with holes; TKEEP and TUSER on other beats are not read
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[5]);
    packet = queue_packet(2, tags[5], 64, 1'b0, KEEP_ZERO);
    packet = queue_packet(2, tags[5], 160, 1'b0, KEEP_ZERO);
    packet = queue_packet(2, tags[5], 75, 1'b0, KEEP_SPARSE);
    packet = queue_packet(2, tags[5], 1000, 1'b0, KEEP_SPARSE);
    packet = queue_packet(2, tags[5], 16, 1'b0, KEEP_SPARSE);
    packet = queue_packet(2, tags[5], 2, 1'b0, KEEP_SPARSE);
    wait_finished(packet);
    step(40);
    queue_verdict(tags[5], ACTION_FORWARD);
    give_tag(tags[5]);
    wait_verdicts_sent();
    wait_egress_quiet(200, 8000);

    // A counter write wraps with later increments
    reg_write_ok(REG_SLICE_EVENT + 8 * 3 + EVENT_PACKET_IN, 32'hFFFF_FFFE);
    model.slice_event_range(3, EVENT_PACKET_IN, count, count);
    model.counter_offset[REG_SLICE_EVENT + 8 * 3 + EVENT_PACKET_IN] = 32'hFFFF_FFFE - count[31:0];
    take_tag_wait(0, NUM_TAGS - 1, 1, tags[6]);
    for (int i = 0; i < 3; i++)
      packet = queue_packet(3, tags[6], 80);
    wait_finished(packet);
    step(40);
    queue_verdict(tags[6], ACTION_DROP);
    give_tag(tags[6]);
    wait_verdicts_sent();
    step(100);
    reg_read(REG_SLICE_EVENT + 8 * 3 + EVENT_PACKET_IN, value);
    if (value != 32'h1)
      fail($sformatf("packet_in of slice 3 reads %h after a write of FFFFFFFE and three packets", value));

    full_slice_case();
    stale_sweep(1);
    finish_phase("errors");
  endtask

  // Mixed traffic with random back-pressure on every slice
  task automatic mixed_traffic(input longint end_cycle, input bit random_ready);
    for (int s = 0; s < 4; s++) begin
      automatic int slice = s;
      running[0] += 2;
      fork
        begin
          if (random_ready) begin
            while (cycle < end_cycle && !traffic_stop) begin
              set_ready(slice, READY_RANDOM, random_range(5, 95));
              step(random_range(50, 400));
            end
            set_ready(slice, READY_ALWAYS);
          end
          running[0]--;
        end
        begin
          workload_slice(slice, end_cycle, 60);
          running[0]--;
        end
      join_none
    end
    wait_group(0);
  endtask

  task automatic background_traffic(input longint end_cycle);
    running[1]++;
    fork
      begin
        mixed_traffic(end_cycle, 1'b1);
        running[1]--;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait_group(1);
    wait_group(0);
    traffic_stop = 1'b0;
  endtask

  // SHORT CORE RESET DURING A REGISTER WRITE

  // The pin is low for length_cycles of clk_core from offset_ns after the clk_reg edge that registers
  // the write's request, so a four-cycle reset can start and end between two clk_reg edges while the
  // request crosses into the core. With exact set the reset lands before the core can have taken the
  // request, so the write must be done after it; later resets may also find it done and clear it.
  task automatic short_reset_write(input real offset_ns, input int length_cycles, input bit parity,
                                   input bit exact, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit done;
    longint release_cycle;

    reg_write_ok(REG_DEFAULT_LENGTH, 32'h1234);
    if (parity)
      reg_expect(REG_DEFAULT_LENGTH, 32'h1234, "DEFAULT_LENGTH before a short core reset");
    exempt = 1'b1;
    vd_hold = 1'b1;
    for (int s = 0; s < 4; s++)
      tx_hold[s] = 1'b1;
    release_cycle = 0;
    fork
      reg_access(1'b1, REG_TIMEOUT, wdata, rdata, error, done);
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        #(offset_ns);
        rst_core_n = 1'b0;
        quiet_from = cycle + 4;
        quiet_to = 64'h3FFF_FFFF_FFFF_FFFF;
        #(core_period_ns * length_cycles);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        quiet_to = cycle + 3;
      end
    join
    model.reset();
    step(8);
    for (int s = 0; s < 4; s++)
      tx_hold[s] = 1'b0;
    vd_hold = 1'b0;
    exempt = 1'b0;

    if (!done || error)
      fail($sformatf("write cut by a %0d-cycle core reset at %0.1f ns: done %b, error %b", length_cycles, offset_ns,
                     done, error));
    else if (reg_ack_cycle <= release_cycle + 3)
      fail($sformatf("write acknowledged at cycle %0d, before the core left a reset released at %0d", reg_ack_cycle,
                     release_cycle));
    reg_read(REG_TIMEOUT, value);
    if (value !== wdata && (exact || value !== 32'h0))
      fail($sformatf("TIMEOUT reads %h after a write of %h cut by a %0d-cycle core reset at %0.1f ns", value, wdata,
                     length_cycles, offset_ns));
    reg_expect(REG_DEFAULT_LENGTH, 32'h0, "DEFAULT_LENGTH after a short core reset");
    reg_write_ok(REG_TIMEOUT, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a short core reset");
  endtask

  task automatic short_reset_cases();
    real offset;
    short_reset_write(1.0, 4, 1'b0, 1'b1, 32'h2A5);
    short_reset_write(1.0, 4, 1'b1, 1'b1, 32'h35A);
    for (int k = 0; k < 12; k++) begin
      offset = 0.5 + 0.8 * k;
      short_reset_write(offset, 4 + k % 5, k % 2, offset <= 1.0, 32'h400 + k);
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit done;
    longint count;
    packet_record packet;
    int tag;

    // Mid-traffic reset that lands inside a register read. The read was served before the reset
    // (old value, acknowledge at any time) or is held and served after it (reset value).
    reg_write_ok(REG_DEFAULT_LENGTH, 32'h1234);
    background_traffic(cycle + 4000);
    step(2000);
    fork
      begin
        reg_access(1'b0, REG_DEFAULT_LENGTH, 32'h0, rdata, error, done);
        if (!done || error || (rdata !== 32'h1234 && rdata !== 32'h0))
          fail($sformatf("read cut by a core reset returned %h (error %b)", rdata, error));
        if (rdata === 32'h0 && reg_ack_cycle <= quiet_to)
          fail("read held by a core reset acknowledged while the core was in reset");
      end
      begin
        @(posedge reg_req);
        #13.0;
        core_reset(16, 1'b1);
      end
    join

    // A read that starts during reset is held and served once after it
    fork
      core_reset(16, 1'b1);
      begin
        step(4);
        reg_access(1'b0, REG_DEFAULT_LENGTH, 32'h0, rdata, error, done);
        if (!done || error || rdata !== 32'h0)
          fail($sformatf("read pending through a core reset returned %h (error %b), expected the reset value 0", rdata, error));
        if (reg_ack_cycle <= quiet_to)
          fail("register access acknowledged while the core was in reset");
      end
    join
    step(1500);
    stop_traffic();
    flush_contexts();
    drain();
    check_occupancy_zero("reset_core");
    check_counters();

    // The first beat and verdict wait at the ports through the reset and go in at the first ready cycle
    fork
      core_reset(12, 1'b1);
      begin
        step(8);
        take_tag_wait(0, NUM_TAGS - 1, 1, tag);
        packet = queue_packet(1, tag, 200);
        queue_verdict(tag ^ 512, ACTION_FORWARD);
      end
      begin
        @(posedge rst_core_n);
        reg_access(1'b1, REG_DEFAULT_LENGTH, 32'h0ABC, rdata, error, done);
        if (!done || error)
          fail("write in the first clk_reg cycle after a core reset failed");
      end
    join
    wait_started(packet);
    wait_verdicts_sent();
    if (packet.first_cycle > quiet_to + 8)
      fail($sformatf("first beat after reset accepted %0d cycles after the release", packet.first_cycle - quiet_to + 3));
    reg_expect(REG_DEFAULT_LENGTH, 32'h0ABC, "write in the first cycle after a core reset");
    step(40);
    queue_verdict(tag, ACTION_FORWARD);
    give_tag(tag);
    wait_verdicts_sent();
    wait_egress_quiet(100, 4000);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, count);
    if (count != 1)
      fail($sformatf("verdict_idle reads %0d after one verdict taken at the release", count));

    // A write that starts during reset completes once after it
    fork
      core_reset(20, 1'b0);
      begin
        step(6);
        reg_access(1'b1, REG_TIMEOUT, 32'h155, rdata, error, done);
        if (!done || error)
          fail("write pending through a core reset failed");
      end
    join
    reg_expect(REG_TIMEOUT, 32'h155, "write pending through a core reset");
    reg_write_ok(REG_TIMEOUT, 32'h0);
    reg_expect(REG_DEFAULT_LENGTH, 32'h0, "DEFAULT_LENGTH after a core reset");

    // Four-cycle resets while a write crosses into the core
    short_reset_cases();

    mixed_traffic(cycle + 2000, 1'b0);
    finish_phase("reset_core");
  endtask

  task automatic test_reset_reg();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit done;
    longint start;

    reg_write_ok(REG_DEFAULT_LENGTH, 32'h1111);
    background_traffic(cycle + 4500);

    // A write cut by the register reset completes whole or not at all
    for (int k = 0; k < 4; k++) begin
      step(700);
      fork
        begin
          reg_access(1'b1, REG_DEFAULT_LENGTH, 32'h2220 + k, rdata, error, done);
          if (done)
            fail("an access cut by a register reset was acknowledged");
        end
        begin
          @(posedge reg_req);
          repeat (k % 2 + 1) @(posedge clk_reg);
          #(0.9 * k);
          reg_reset(6);
        end
      join
      reg_read(REG_DEFAULT_LENGTH, value);
      if (value !== 32'h1111 && value !== 32'h2220 + k)
        fail($sformatf("DEFAULT_LENGTH %h after a write of %h cut by a register reset", value, 32'h2220 + k));
      reg_write_ok(REG_DEFAULT_LENGTH, 32'h1111);
    end

    // A reset while reg_ack is high, then an access in the first clk_reg cycle after it
    step(500);
    fork
      begin
        reg_access(1'b0, REG_ID, 32'h0, rdata, error, done);
      end
      begin
        @(posedge reg_ack);
        reg_reset(5);
      end
    join
    reg_expect(REG_ID, ID_VALUE, "read in the first clk_reg cycle after a register reset");

    // Reset while idle
    step(300);
    reg_reset(4);
    reg_expect(REG_DEFAULT_LENGTH, 32'h1111, "register file after a register reset");
    wait_group(1);
    finish_phase("reset_reg");
  endtask

  task automatic wait_bist_done(input string what);
    longint start;
    start = cycle;
    while (mbist_done !== 1'b1 && cycle - start < 60000)
      step(1);
    if (mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done not seen after %0d cycles", what, cycle - start));
    else
      $display("NOTE %s: BIST ran %0d cycles after the check began", what, cycle - start);
  endtask

  // MEMORY FAULTS
  // One BIST run with a cell fault set in every macro of the given types. Exactly the fail bits of those
  // macros must be set, with mbist_fail, and held until the next start.
  task automatic bist_fault_run(input string what, input bit from_pin, input int kind, input int types, input int row,
                                input int column, input int aggressor = 0, input int hold_cycles = 0);
    int cells;
    longint start;
    bit failing;
    logic [10:0] slice_expected;
    logic [3:0]  top_expected;

    if (!$value$plusargs("slice_cells=%d", cells))
      cells = 256;
    slice_expected = {((types & phb_sram_fault::FLOW_TABLE) != 0) ? 2'b11 : 2'b00,
                      (types & phb_sram_fault::SMALL_RAM) != 0,
                      ((types & phb_sram_fault::DATA_BANK) != 0) ? 8'((1 << (cells / 32)) - 1) : 8'h00};
    top_expected = ((types & phb_sram_fault::SMALL_RAM) != 0) ? 4'hF : 4'h0;
    failing = kind != phb_sram_fault::NONE;

    phb_sram_fault::kind = kind;
    phb_sram_fault::types = types;
    phb_sram_fault::row = row;
    phb_sram_fault::column = column;
    phb_sram_fault::aggressor = aggressor;
    phb_sram_fault::hold_cycles = hold_cycles;
    if (failing)
      bist_faulty = 1'b1;

    if (from_pin) begin
      mbist_mode = 1'b1;
      step(10);
      mbist_mode = 1'b0;
    end else begin
      reg_write_ok(REG_BIST_CONTROL, 32'h1);
    end
    start = cycle;
    while (mbist_done === 1'b1 && cycle - start < 50)
      step(1);
    if (mbist_done === 1'b1)
      fail($sformatf("%s: mbist_done still high 50 cycles after the start", what));
    bist_quiet = 1'b1;
    wait_bist_done(what);
    bist_quiet = 1'b0;
    if (mbist_fail !== failing)
      fail($sformatf("%s: mbist_fail %b with mbist_done, expected %b", what, mbist_fail, failing));

    phb_sram_fault::kind = phb_sram_fault::NONE;
    reg_expect(REG_BIST_STATUS, failing ? 32'h6 : 32'h2, what);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_BIST_FAIL + s, 32'(slice_expected), $sformatf("%s, slice %0d", what, s));
    reg_expect(REG_BIST_FAIL_TOP, 32'(top_expected), what);
    if (mbist_done !== 1'b1 || mbist_fail !== failing)
      fail($sformatf("%s: result not held (mbist_done %b, mbist_fail %b)", what, mbist_done, mbist_fail));
    if (!failing)
      bist_faulty = 1'b0;
  endtask

  // Rows and bits differ between runs, and every row is below 128 where the flow tables take part.
  // A coupling fault whose aggressor lies above its victim is found only by a descending element (r0, w1
  // for a victim set to 1). One that clears row 0 is found only by the read of row 0 in element 2.
  // March C- holds the zero of row 0 from its write in element 2 to its read in element 3 (about 1,020
  // cycles) and every other zero for at most about 510, so a cell that loses a zero after 768 cycles is
  // found only when the backgrounds come in the stated order.
  task automatic bist_fault_cases();
    bist_fault_run("stuck-at-0 cell in every macro", 1'b1, phb_sram_fault::STUCK_0, phb_sram_fault::EVERY_TYPE, 37, 2);
    bist_fault_run("stuck-at-1 cell in every macro", 1'b0, phb_sram_fault::STUCK_1, phb_sram_fault::EVERY_TYPE, 101, 29);
    bist_fault_run("coupling fault to 1 in every macro", 1'b0, phb_sram_fault::COUPLING_1, phb_sram_fault::EVERY_TYPE,
                   20, 5, 90);
    bist_fault_run("coupling fault to 0 in every macro", 1'b0, phb_sram_fault::COUPLING_0, phb_sram_fault::EVERY_TYPE,
                   0, 11, 64);
    bist_fault_run("retention fault in every macro", 1'b0, phb_sram_fault::RETENTION, phb_sram_fault::EVERY_TYPE,
                   0, 7, 0, 768);
    bist_fault_run("stuck-at-1 cell in the flow tables", 1'b0, phb_sram_fault::STUCK_1, phb_sram_fault::FLOW_TABLE,
                   127, 63);
    bist_fault_run("stuck-at-0 cell in the link and directory memories", 1'b0, phb_sram_fault::STUCK_0,
                   phb_sram_fault::SMALL_RAM, 255, 31);
    bist_fault_run("coupling fault to 1 in the data banks", 1'b0, phb_sram_fault::COUPLING_1,
                   phb_sram_fault::DATA_BANK, 130, 127, 200);
    bist_fault_run("fault-free run after a failed one", 1'b0, phb_sram_fault::NONE, 0, 0, 0);
  endtask

  task automatic test_bist();
    logic [31:0] value;
    longint start;
    packet_record packet;
    int tag;

    // From the pin, with packets stored; the pin falls in the middle of the run
    for (int s = 0; s < 4; s++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tag);
      packet = queue_packet(s, tag, 700);
    end
    wait_ingress_idle();
    step(20);
    exempt = 1'b1;
    mbist_mode = 1'b1;
    step(10);
    bist_quiet = 1'b1;
    reg_read(REG_BIST_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0)
      fail($sformatf("BIST_STATUS %h while BIST runs from the pin", value));
    reg_expect(REG_DIR_STATE, 32'h0, "DIR_STATE while BIST runs");
    reg_expect(REG_DIR_ENTRY, 32'h0, "DIR_ENTRY while BIST runs");
    step(300);
    mbist_mode = 1'b0;
    wait_bist_done("BIST from the pin");
    bist_quiet = 1'b0;
    reg_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a run");
    for (int s = 0; s < 4; s++)
      reg_expect(REG_BIST_FAIL + s, 32'h0, "BIST_FAIL_SLICE after a run");
    reg_expect(REG_BIST_FAIL_TOP, 32'h0, "BIST_FAIL_TOP after a run");
    step(100);
    if (mbist_done !== 1'b1)
      fail("mbist_done fell before a core reset");
    core_reset(10, 1'b0);
    if (mbist_done !== 1'b0)
      fail("mbist_done still high after a core reset");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");

    // Traffic again, then a run started from BIST_CONTROL in the middle of it
    background_traffic(cycle + 3000);
    step(1500);
    exempt = 1'b1;
    reg_write_ok(REG_BIST_CONTROL, 32'h1);
    start = cycle;
    bist_quiet = 1'b1;
    for (int s = 0; s < 4; s++)
      tx_hold[s] = 1'b1;
    vd_hold = 1'b1;
    traffic_stop = 1'b1;
    reg_read(REG_BIST_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("BIST_STATUS %h while BIST runs from the register", value));
    reg_write_ok(REG_BIST_CONTROL, 32'h1);
    reg_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL while BIST runs");
    wait_bist_done("BIST from the register");
    bist_quiet = 1'b0;
    step(400);
    if (mbist_done !== 1'b1)
      fail("a second start written while BIST ran restarted it");
    reg_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a run from the register");
    wait_group(1);
    wait_group(0);
    traffic_stop = 1'b0;
    bist_fault_cases();
    core_reset(10, 1'b0);
    setup_defaults();
    mixed_traffic(cycle + 3000, 1'b0);
    finish_phase("bist");
  endtask

  // BIST FROM THE PIN, EDGE BY EDGE
  // A run started by an edge ends after its 2,560 accesses and a drain, about 2,580 cycles after the
  // start. The cycle in which a run starts after the edge is left open, so mbist_done must rise 2,560
  // to 2,600 cycles after the edge and stay low for at least the accesses.
  localparam int MARCH_ACCESSES = 2560;
  localparam int BIST_END_LATEST = 2600;
  localparam int BIST_IDLE_WATCH = 200;

  function automatic logic [10:0] bist_slice_bits(int types);
    int cells;
    if (!$value$plusargs("slice_cells=%d", cells))
      cells = 256;
    return {((types & phb_sram_fault::FLOW_TABLE) != 0) ? 2'b11 : 2'b00,
            (types & phb_sram_fault::SMALL_RAM) != 0,
            ((types & phb_sram_fault::DATA_BANK) != 0) ? 8'((1 << (cells / 32)) - 1) : 8'h00};
  endfunction

  task automatic bist_result(input string what, input bit failing, input int types);
    reg_expect(REG_BIST_STATUS, failing ? 32'h6 : 32'h2, what);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_BIST_FAIL + s, 32'(bist_slice_bits(types)), $sformatf("%s, slice %0d", what, s));
    reg_expect(REG_BIST_FAIL_TOP, ((types & phb_sram_fault::SMALL_RAM) != 0) ? 32'hF : 32'h0, what);
  endtask

  task automatic mbist_edge(output longint rise);
    mbist_mode = 1'b1;
    step(1);
    rise = mode_rise_cycle;
    if (rise != cycle)
      fail("rising edge of mbist_mode not seen by the bench");
  endtask

  task automatic wait_done_fall(input string what, input longint rise, input int falls);
    while (done_falls == falls && cycle - rise < BIST_END_LATEST - MARCH_ACCESSES)
      step(1);
    if (done_falls != falls + 1) begin
      fail($sformatf("%s: mbist_done did not fall within %0d cycles of the edge", what, BIST_END_LATEST - MARCH_ACCESSES));
      return;
    end
    $display("NOTE %s: mbist_done fell in cycle %0d after the rising edge of mbist_mode", what, done_fall_cycle - rise);

    // The slices' held reset is two register stages behind the controller, so their ports are judged
    // from the third cycle after the fall.
    step(2);
    bist_quiet = 1'b1;
  endtask

  task automatic wait_done_rise(input string what, input longint rise, input int rises, input bit failing,
                                input bit fell);
    while (done_rises == rises && cycle - rise < 2 * BIST_END_LATEST)
      step(1);
    bist_quiet = 1'b0;
    if (done_rises != rises + 1) begin
      fail($sformatf("%s: mbist_done not seen %0d cycles after the edge", what, cycle - rise));
      return;
    end
    $display("NOTE %s: mbist_done rose %0d cycles after the rising edge of mbist_mode%s", what,
             done_rise_cycle - rise, fell ? $sformatf(", %0d after it fell", done_rise_cycle - done_fall_cycle) : "");
    if (done_rise_cycle - rise < MARCH_ACCESSES || done_rise_cycle - rise > BIST_END_LATEST)
      fail($sformatf("%s: mbist_done rose %0d cycles after the edge, expected %0d to %0d", what, done_rise_cycle - rise,
                     MARCH_ACCESSES, BIST_END_LATEST));
    if (fell && done_rise_cycle - done_fall_cycle < MARCH_ACCESSES)
      fail($sformatf("%s: mbist_done low for %0d cycles, shorter than the %0d accesses", what,
                     done_rise_cycle - done_fall_cycle, MARCH_ACCESSES));
    if (mbist_fail !== failing)
      fail($sformatf("%s: mbist_fail %b with mbist_done, expected %b", what, mbist_fail, failing));
  endtask

  // No run may follow unless an edge asks for it
  task automatic watch_done_held(input string what);
    int falls;
    falls = done_falls;
    step(BIST_IDLE_WATCH);
    if (done_falls != falls || mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done fell %0d cycles after the run with no new rising edge of mbist_mode", what,
                     done_fall_cycle - done_rise_cycle));
  endtask

  task automatic test_bist_edges();
    longint rise;
    logic [31:0] value;

    // RUN A: HELD HIGH
    // Stuck-at-1 cells in every macro, and mbist_mode stays high past the end of the run. The level
    // alone must not start another.
    phb_sram_fault::kind = phb_sram_fault::STUCK_1;
    phb_sram_fault::types = phb_sram_fault::EVERY_TYPE;
    phb_sram_fault::row = 101;
    phb_sram_fault::column = 29;
    bist_faulty = 1'b1;
    exempt = 1'b1;
    mbist_edge(rise);
    step(10);
    bist_quiet = 1'b1;
    wait_done_rise("run A, mbist_mode held high", rise, done_rises, 1'b1, 1'b0);
    phb_sram_fault::kind = phb_sram_fault::NONE;
    watch_done_held("run A, mbist_mode held high");
    bist_result("run A", 1'b1, phb_sram_fault::EVERY_TYPE);

    // RUN B: NEW EDGE
    // Fault-free, so the start must clear the fail bits of run A. mbist_mode falls in the middle of the
    // run and stays low to its end.
    mbist_mode = 1'b0;
    step(10);
    mbist_edge(rise);
    wait_done_fall("run B", rise, done_falls);
    if (mbist_fail !== 1'b0)
      fail("run B: mbist_fail still high after the start");
    reg_read(REG_BIST_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("run B: BIST_STATUS %h while the run goes on, expected 1", value));
    for (int s = 0; s < 4; s++)
      reg_expect(REG_BIST_FAIL + s, 32'h0, $sformatf("run B in progress, slice %0d", s));
    reg_expect(REG_BIST_FAIL_TOP, 32'h0, "run B in progress");
    while (cycle - rise < 1000)
      step(1);
    mbist_mode = 1'b0;
    wait_done_rise("run B, mbist_mode lowered during the run", rise, done_rises, 1'b0, 1'b1);
    bist_faulty = 1'b0;

    // RUN C: EDGE RIGHT AFTER A RUN
    // mbist_mode rises in the first cycle that shows mbist_done high. Two more edges during the run
    // must neither restart it nor queue another.
    mbist_edge(rise);
    if (rise != done_rise_cycle + 1)
      fail($sformatf("run C: the edge came %0d cycles after mbist_done rose, expected 1", rise - done_rise_cycle));
    wait_done_fall("run C", rise, done_falls);
    mbist_mode = 1'b0;
    step(3);
    mbist_mode = 1'b1;
    while (cycle - rise < 1000)
      step(1);
    mbist_mode = 1'b0;
    step(10);
    mbist_mode = 1'b1;
    wait_done_rise("run C, two more edges during the run", rise, done_rises, 1'b0, 1'b1);
    watch_done_held("run C, two more edges during the run");
    bist_result("run C", 1'b0, 0);
    mbist_mode = 1'b0;
    exempt = 1'b0;

    // Traffic with no reset after the runs
    mixed_traffic(cycle + 1500, 1'b0);
    finish_phase("bist_edges");
  endtask

  // A forward arms a packet in reception, then the stream walker starts a long forward of another
  // flow behind held egress. The armed packet joins while the walker is busy, and three more packets
  // in reception are armed after it (drop, truncate, forward). Every one must keep its own ruling.
  task automatic armed_queue_case();
    int tags[5];
    int actions[5] = '{ACTION_FORWARD, ACTION_FORWARD, ACTION_DROP, ACTION_TRUNCATE, ACTION_FORWARD};
    int sizes[5] = '{4000, 1500, 1200, 1000, 800};
    packet_record packets[5];
    logic [31:0] value;
    int count;
    int cells;

    set_ready(0, READY_HOLD);
    for (int i = 0; i < 5; i++)
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
    packets[0] = queue_packet(0, tags[0], sizes[0]);
    wait_finished(packets[0]);
    step(40);
    for (int i = 1; i < 5; i++)
      packets[i] = queue_packet(0, tags[i], sizes[i]);
    wait_started(packets[1]);
    step(30);
    queue_verdict(tags[1], ACTION_FORWARD);
    queue_verdict(tags[0], ACTION_FORWARD);
    for (int i = 2; i < 5; i++) begin
      wait_started(packets[i]);
      step(30);
      queue_verdict(tags[i], actions[i], 200);
    end
    wait_finished(packets[4]);
    count = released_count;
    step(300);
    if (released_count != count)
      fail("a packet left slice 0 while its egress was held");

    // Only the dropped packet's cells are free while the others wait for the walker
    cells = 0;
    for (int i = 0; i < 5; i++)
      if (actions[i] != ACTION_DROP)
        cells += cells_of(sizes[i]);
    reg_read(REG_OCCUPANCY, value);
    if (value[8:0] != cells)
      fail($sformatf("slice 0 holds %0d cells with four packets waiting for the stream walker, expected %0d", value[8:0],
                     cells));
    set_ready(0, READY_ALWAYS);
    wait_egress_quiet(200, 8000);
    for (int i = 0; i < 5; i++) begin
      if (actions[i] != ACTION_DROP && packets[i].fate != FATE_RELEASED)
        fail($sformatf("packet %0d armed for action %0d was not released", packets[i].id, actions[i]));
      give_tag(tags[i]);
    end
  endtask

  // A forward of tag A waits in the slice's FIFO with egress held, behind two forwards that fill the
  // stream walker and its next job. P2 of A arrives while the forward waits, and a drop of A follows.
  // The forward covers only P1, and P2 belongs to the drop. In rounds 0 to 15 a third forward waits at
  // the FIFO head and the forward of A behind it, and each round takes two FIFO entries, so the forward
  // meets every entry. From round 16 on the forward of A is the head itself. Each round takes five
  // reception slots, so P2 meets every slot. In rounds 4 to 7, 12 to 15 and 20 to 23 P2 is still in
  // reception when the forward is taken, and in the others it joins while the forward waits.
  task automatic waiting_verdict_case(input int slice);
    int tags[4];
    int sizes[3] = '{1500, 300, 100};
    bit joined;
    packet_record first;
    packet_record second;
    packet_record blockers[3];
    longint drops_before;
    longint drops_after;
    longint start;

    for (int round = 0; round < 24; round++) begin
      joined = (round / 4) % 2 == 0;
      set_ready(slice, READY_HOLD);
      for (int i = 0; i < 4; i++)
        take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
      for (int i = 0; i < 3; i++)
        blockers[i] = queue_packet(slice, tags[i + 1], sizes[i]);
      first = queue_packet(slice, tags[0], 200);
      wait_finished(first);
      step(40);
      queue_verdict(tags[1], ACTION_FORWARD);
      queue_verdict(tags[2], ACTION_FORWARD);
      if (round < 16)
        queue_verdict(tags[3], ACTION_FORWARD);
      queue_verdict(tags[0], ACTION_FORWARD);
      if (round >= 16)
        queue_verdict(tags[3], ACTION_FORWARD);
      wait_verdicts_sent();
      step(20);
      second = queue_packet(slice, tags[0], joined ? 500 : 9000);
      if (joined)
        wait_finished(second);
      else
        wait_started(second);
      step(40);
      read_counter(REG_SLICE_EVENT + 8 * slice + EVENT_PACKET_DROP, drops_before);
      queue_verdict(tags[0], ACTION_DROP);
      wait_verdicts_sent();
      step(20);
      set_ready(slice, READY_ALWAYS);
      start = cycle;
      while (first.fate == FATE_WAITING && cycle - start < 4000)
        step(1);
      if (!joined && second.finished)
        fail("bench: the second packet was received before the waiting forward was taken");
      wait_finished(second);
      wait_egress_quiet(200, 8000);
      // The drop walker frees the long packet cell by cell after its join
      step(200);
      if (first.fate != FATE_RELEASED)
        fail($sformatf("packet %0d, ruled forward, was not released", first.id));
      if (second.fate != FATE_WAITING)
        fail($sformatf("packet %0d, which arrived after a waiting forward, left with it", second.id));
      read_counter(REG_SLICE_EVENT + 8 * slice + EVENT_PACKET_DROP, drops_after);
      if (drops_after != drops_before + 1)
        fail($sformatf("slice %0d packet_drop rose by %0d for the packet that arrived after a waiting forward", slice,
                       drops_after - drops_before));
      for (int i = 0; i < 4; i++)
        give_tag(tags[i]);
    end
  endtask

  // A forward of tag A waits at the FIFO head with egress held while two armed runs fill the stream
  // run queue, so no packet can join. P2 of A is answered behind the forward and waits to join, and a
  // packet of a new tag Y is answered after it. The forward covers only P1, and P2 belongs to the drop
  // of A that follows. Each round takes seven reception slots, so four rounds put P2 in every slot.
  task automatic late_mark_case(input int slice);
    int tag_a;
    int tag_y;
    int blockers[2];
    int armed_tags[2];
    int sizes[2] = '{1500, 300};
    packet_record first;
    packet_record second;
    packet_record other;
    packet_record armed[2];
    longint drops_before;
    longint drops_after;
    longint start;

    for (int round = 0; round < 4; round++) begin
      set_ready(slice, READY_HOLD);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_a);
      take_tag_wait(0, NUM_TAGS - 1, 1, tag_y);
      for (int i = 0; i < 2; i++) begin
        take_tag_wait(0, NUM_TAGS - 1, 1, blockers[i]);
        take_tag_wait(0, NUM_TAGS - 1, 1, armed_tags[i]);
      end

      // Walk and next job
      for (int i = 0; i < 2; i++)
        void'(queue_packet(slice, blockers[i], sizes[i]));
      first = queue_packet(slice, tag_a, 200);
      wait_finished(first);
      step(40);
      for (int i = 0; i < 2; i++)
        queue_verdict(blockers[i], ACTION_FORWARD);
      wait_verdicts_sent();
      step(20);

      // Armed runs
      for (int i = 0; i < 2; i++) begin
        armed[i] = queue_packet(slice, armed_tags[i], 2000);
        wait_started(armed[i]);
        step(30);
        queue_verdict(armed_tags[i], ACTION_FORWARD);
        wait_finished(armed[i]);
        step(20);
      end
      queue_verdict(tag_a, ACTION_FORWARD);
      wait_verdicts_sent();
      step(20);

      // Late packet and the answer behind it
      second = queue_packet(slice, tag_a, 500);
      other = queue_packet(slice, tag_y, 64);
      wait_finished(other);
      step(60);
      read_counter(REG_SLICE_EVENT + 8 * slice + EVENT_PACKET_DROP, drops_before);
      queue_verdict(tag_a, ACTION_DROP);
      wait_verdicts_sent();
      step(20);

      // Release
      set_ready(slice, READY_ALWAYS);
      start = cycle;
      while (first.fate == FATE_WAITING && cycle - start < 4000)
        step(1);
      wait_egress_quiet(200, 8000);
      step(200);
      if (first.fate != FATE_RELEASED)
        fail($sformatf("slice %0d: packet %0d, ruled forward behind two armed runs, was not released", slice, first.id));
      if (second.fate != FATE_WAITING)
        fail($sformatf("slice %0d: packet %0d, answered behind a waiting forward, left with it (round %0d)", slice,
                       second.id, round));
      read_counter(REG_SLICE_EVENT + 8 * slice + EVENT_PACKET_DROP, drops_after);
      if (drops_after != drops_before + 1)
        fail($sformatf("slice %0d packet_drop rose by %0d for the packet answered behind a waiting forward (round %0d)",
                       slice, drops_after - drops_before, round));
      queue_verdict(tag_y, ACTION_FORWARD);
      wait_verdicts_sent();
      wait_egress_quiet(200, 8000);
      if (other.fate != FATE_RELEASED)
        fail($sformatf("slice %0d: packet %0d of tag %0d was not released", slice, other.id, tag_y));
      give_tag(tag_a);
      give_tag(tag_y);
      for (int i = 0; i < 2; i++) begin
        give_tag(blockers[i]);
        give_tag(armed_tags[i]);
      end
    end
  endtask

  // Port verdicts and timeout issues compete for the last credits of one slice. Its egress lets a
  // beat through now and then, so forwards wait in its FIFO and credits come back one or two at a
  // time. The timed contexts are 400 ticks old when TIMEOUT is set to 300, and the ruled ones get
  // their forwards long before they could expire. Every verdict must reach the slice and take effect.
  task automatic credit_race_case(input int slice);
    localparam int TIMED = 32;
    localparam int RULED = 24;
    int timed_tags[TIMED];
    int ruled_tags[RULED];
    packet_record timed[TIMED];
    packet_record ruled[RULED];
    longint timeouts_before;
    longint timeouts;
    longint set_cycle;
    longint start;

    reg_write_ok(REG_PRESCALE, 15);
    reg_write_ok(REG_DEFAULT_ACTION, 32'hAA);
    reg_write_ok(REG_TIMEOUT, 0);
    for (int i = 0; i < TIMED; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, timed_tags[i]);
      timed[i] = queue_packet(slice, timed_tags[i], 64);
    end
    wait_finished(timed[TIMED - 1]);
    while (cycle < timed[0].first_cycle + 16 * 400)
      step(16);

    // Three forwards fill the stream walker, its next job and the FIFO head
    set_ready(slice, READY_HOLD);
    for (int i = 0; i < RULED; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, ruled_tags[i]);
      ruled[i] = queue_packet(slice, ruled_tags[i], 64);
    end
    wait_finished(ruled[RULED - 1]);
    step(40);
    for (int i = 0; i < 3; i++)
      queue_verdict(ruled_tags[i], ACTION_FORWARD);
    wait_verdicts_sent();
    step(20);

    // The race
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts_before);
    set_ready(slice, READY_RANDOM, 8);
    vd_valid_percent = 50;
    reg_write_ok(REG_TIMEOUT, 300);
    set_cycle = reg_ack_cycle;
    for (int i = 3; i < RULED; i++)
      queue_verdict(ruled_tags[i], ACTION_FORWARD);
    start = cycle;
    do begin
      step(100);
      read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    end while ((timeouts < timeouts_before + TIMED || vd_queue.size() != 0) && cycle - start < 4000);
    reg_write_ok(REG_TIMEOUT, 0);
    if (timeouts != timeouts_before + TIMED || vd_queue.size() != 0)
      fail($sformatf("slice %0d: %0d of %0d timeouts issued and %0d forwards still at the port %0d cycles into the credit race",
                     slice, timeouts - timeouts_before, TIMED, vd_queue.size(), cycle - start));
    for (int i = 0; i < TIMED; i++)
      void'(model.scanner_verdict(timed_tags[i], ACTION_DROP, 0, set_cycle - 60, cycle, 1'b0));

    vd_valid_percent = 100;
    set_ready(slice, READY_ALWAYS);
    wait_verdicts_sent();
    wait_egress_quiet(200, 8000);
    for (int i = 0; i < RULED; i++) begin
      if (ruled[i].fate != FATE_RELEASED)
        fail($sformatf("slice %0d: packet %0d, ruled forward during the credit race, was not released", slice,
                       ruled[i].id));
      give_tag(ruled_tags[i]);
    end
    for (int i = 0; i < TIMED; i++)
      give_tag(timed_tags[i]);
  endtask

  // A slice's contexts time out while verdicts for the other slices hold every bank scanner off
  // for more than 48 cycles, so the scanners issue at once. Forwards for the slice then follow
  // back to back with its egress held, and its last credits go while the port takes a verdict
  // every cycle and the scanners issue. No credit may be used twice.
  task automatic credit_overrun_case(input int slice);
    localparam int TIMED = 32;
    localparam int RULED = 24;
    localparam int OTHERS = 64;
    int timed_tags[TIMED];
    int ruled_tags[RULED];
    int other_tags[3][OTHERS];
    packet_record timed[TIMED];
    packet_record ruled[RULED];
    packet_record other[3][OTHERS];
    longint timeouts_before;
    longint timeouts;
    longint set_cycle;
    longint start;

    reg_write_ok(REG_PRESCALE, 15);
    reg_write_ok(REG_DEFAULT_ACTION, 32'hAA);
    reg_write_ok(REG_TIMEOUT, 0);
    for (int i = 0; i < TIMED; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, timed_tags[i]);
      timed[i] = queue_packet(slice, timed_tags[i], 64);
    end
    wait_finished(timed[TIMED - 1]);
    while (cycle < timed[0].first_cycle + 16 * 400)
      step(16);

    set_ready(slice, READY_HOLD);
    for (int i = 0; i < RULED; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, ruled_tags[i]);
      ruled[i] = queue_packet(slice, ruled_tags[i], 64);
    end
    for (int o = 0; o < 3; o++)
      for (int i = 0; i < OTHERS; i++) begin
        take_tag_wait(0, NUM_TAGS - 1, 1, other_tags[o][i]);
        other[o][i] = queue_packet((slice + 1 + o) % 4, other_tags[o][i], 64);
      end
    wait_finished(ruled[RULED - 1]);
    for (int o = 0; o < 3; o++)
      wait_finished(other[o][OTHERS - 1]);
    step(40);

    // Scanners held off, then the slice's forwards
    read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts_before);
    for (int i = 0; i < OTHERS; i++)
      for (int o = 0; o < 3; o++)
        queue_verdict(other_tags[o][i], ACTION_FORWARD);
    for (int i = 0; i < RULED; i++)
      queue_verdict(ruled_tags[i], ACTION_FORWARD);
    reg_write_ok(REG_TIMEOUT, 300);
    set_cycle = reg_ack_cycle;
    step(1000);

    // Egress let go, so every forward and timeout completes
    set_ready(slice, READY_ALWAYS);
    wait_verdicts_sent();
    start = cycle;
    do begin
      step(100);
      read_counter(REG_TOP_EVENT + EVENT_TIMEOUT, timeouts);
    end while (timeouts < timeouts_before + TIMED && cycle - start < 8000);
    reg_write_ok(REG_TIMEOUT, 0);
    for (int i = 0; i < TIMED; i++)
      void'(model.scanner_verdict(timed_tags[i], ACTION_DROP, 0, set_cycle - 60, cycle, 1'b0));
    wait_egress_quiet(200, 8000);
    if (timeouts != timeouts_before + TIMED)
      fail($sformatf("slice %0d: %0d of %0d timeouts issued in the credit overrun", slice, timeouts - timeouts_before, TIMED));
    for (int i = 0; i < RULED; i++) begin
      if (ruled[i].fate != FATE_RELEASED)
        fail($sformatf("slice %0d: packet %0d, ruled forward in the credit overrun, was not released", slice,
                       ruled[i].id));
      give_tag(ruled_tags[i]);
    end
    for (int i = 0; i < TIMED; i++)
      give_tag(timed_tags[i]);
    for (int o = 0; o < 3; o++)
      for (int i = 0; i < OTHERS; i++)
        give_tag(other_tags[o][i]);
  endtask

  task automatic test_backpressure();
    int tags[160];
    packet_record packet;
    longint accepted_before;
    longint held_accepted;
    longint low_before;

    armed_queue_case();
    mixed_traffic(cycle + 6000, 1'b1);

    // Every cycle alternates out_tready on every slice
    for (int s = 0; s < 4; s++)
      set_ready(s, READY_RANDOM, 50);
    for (int s = 0; s < 4; s++)
      tx_valid_percent[s] = 70;
    vd_valid_percent = 60;
    mixed_traffic(cycle + 2000, 1'b0);
    for (int s = 0; s < 4; s++)
      tx_valid_percent[s] = 100;
    vd_valid_percent = 100;
    flush_contexts();
    drain();

    // Back-to-back verdicts to every slice while every egress is held
    set_ready_all(READY_HOLD);
    for (int i = 0; i < 160; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
      packet = queue_packet(i % 4, tags[i], 64 + 16 * random_range(0, 28));
    end
    wait_ingress_idle();
    step(40);
    accepted_before = verdicts_accepted;
    low_before = vd_ready_low_cycles;
    for (int i = 0; i < 160; i++)
      queue_verdict(tags[i], ACTION_FORWARD);
    step(600);
    held_accepted = verdicts_accepted - accepted_before;
    $display("NOTE %0d of 160 verdicts taken while egress was held; vd_ready low %0d cycles", held_accepted,
             vd_ready_low_cycles - low_before);
    if (held_accepted >= 160)
      fail("all 160 verdicts were taken with egress held; credits never stopped the port");
    set_ready_all(READY_ALWAYS);
    wait_verdicts_sent();
    for (int i = 0; i < 160; i++)
      give_tag(tags[i]);
    wait_egress_quiet(200, 8000);

    for (int s = 0; s < 4; s++)
      credit_race_case(s);
    for (int s = 0; s < 4; s++)
      credit_overrun_case(s);
    finish_phase("backpressure");
  endtask

  // Tag A holds one parked packet. A drop of A lands around the first beat of P2, a 64-byte packet of
  // A, which is followed at once by a packet of tag B. Where the drop is taken before P2's answer, P2
  // must keep the context open and wait in its flow for the next verdict. The offset of the drop from
  // P2's first beat is swept, and with busy set the other slices load A's directory bank so that
  // P2's answer comes late.
  task automatic late_answer_case(input bit busy, input int first_offset, input int last_offset, input int stride);
    localparam int GAP = 10;
    int tag_a;
    int tag_b;
    int offset;
    bit kept;
    longint end_cycle;
    packet_record first;
    packet_record second;
    packet_record third;
    logic [31:0] occupancy;
    logic [31:0] state;
    string outcomes;

    outcomes = "";
    take_tag_wait(0, 255, 1, tag_a);
    take_tag_wait(0, 255, 1, tag_b);
    if (busy) begin
      model.cover_margin = 100;
      end_cycle = cycle + 400 * ((last_offset - first_offset) / stride + 1);
      for (int s = 1; s < 4; s++) begin
        automatic int slice = s;
        automatic int first_tag = 256 * s + tag_a % 4;
        running[0]++;
        fork
          begin
            minimum_packet_slice(slice, end_cycle, first_tag, first_tag + 248, 4, 100);
            running[0]--;
          end
        join_none
      end
    end
    for (int target = first_offset; target <= last_offset; target += stride) begin
      first = queue_packet(0, tag_a, 300);
      wait_finished(first);
      step(40);
      second = queue_packet(0, tag_a, 64, 1'b0, KEEP_CONTIGUOUS, GAP);
      third = queue_packet(0, tag_b, 400);
      probe_accept_cycle = -1;
      vd_queue.push_back('{tag_a, ACTION_DROP, 0, 0, cycle + target + GAP + 1, 1'b1});
      wait_finished(third);
      while (probe_accept_cycle < 0)
        step(1);
      offset = int'(probe_accept_cycle - second.first_cycle);
      step(100);
      reg_read(REG_OCCUPANCY, occupancy);
      reg_write_ok(REG_DIR_INDEX, tag_a);
      reg_read(REG_DIR_STATE, state);
      kept = (occupancy[8:0] == cells_of(64) + cells_of(400));
      if (!kept && occupancy[8:0] != cells_of(400))
        fail($sformatf("slice 0 holds %0d cells after a drop at offset %0d from a 64-byte packet", occupancy[8:0], offset));
      if (kept && (occupancy[24:16] != 2 || state[0] !== 1'b1))
        fail($sformatf("packet %0d stored after a drop at offset %0d, but its context is closed (flows %0d, DIR_STATE %h)",
                       second.id, offset, occupancy[24:16], state));
      if (!kept && (occupancy[24:16] != 1 || state[0] !== 1'b0))
        fail($sformatf("packet %0d dropped at offset %0d, but its context stays open (flows %0d, DIR_STATE %h)",
                       second.id, offset, occupancy[24:16], state));
      if (offset <= 0 && !kept)
        fail($sformatf("a drop taken %0d cycles before the first beat of packet %0d dropped it", -offset, second.id));
      if (offset >= 6 && !busy && kept)
        fail($sformatf("a drop taken %0d cycles after the first beat of packet %0d did not cover it", offset,
                       second.id));
      outcomes = {outcomes, $sformatf(" %0d%s", offset, kept ? "k" : "d")};
      if (kept)
        queue_verdict(tag_a, ACTION_FORWARD);
      queue_verdict(tag_b, ACTION_FORWARD);
      while (((kept && second.fate == FATE_WAITING) || third.fate == FATE_WAITING) && cycle - third.last_cycle < 4000)
        step(1);
      step(20);
    end
    wait_group(0);
    if (busy)
      $display("NOTE drop offsets from the first beat of a 64-byte packet, bank loaded (k kept, d dropped):%s", outcomes);
    else
      $display("NOTE drop offsets from the first beat of a 64-byte packet (k kept, d dropped):%s", outcomes);
    give_tag(tag_a);
    give_tag(tag_b);
    model.cover_margin = 6;
  endtask

  // Tag A opens on slice 0 with flow f and epoch e, and 255 more contexts open there before A
  // reopens, so the reopened context can get f and e again. A forward of the old context waits in the
  // FIFO behind held egress while the drop ahead of it closes A and A reopens. It must be discarded as
  // stale and leave the reopened packet waiting. With three blockers the forward waits behind the
  // FIFO head when A reopens, with two it is the head.
  task automatic open_single(input int slice, input int count);
    int tag;
    packet_record packet;
    for (int i = 0; i < count; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tag);
      while (tx_queue[slice].size() >= 2)
        step(1);
      packet = queue_packet(slice, tag, 64);
      plan_verdict(packet, 12, tag, ACTION_FORWARD);
      give_tag_after(packet, tag);
    end
    wait_ingress_idle();
    wait_verdicts_sent();
    wait_egress_quiet(60, 4000);
  endtask

  task automatic read_entry(input int tag, output int flow, output int epoch);
    logic [31:0] entry;
    reg_write_ok(REG_DIR_INDEX, tag);
    reg_read(REG_DIR_ENTRY, entry);
    flow = entry[9:2];
    epoch = entry[17:10];
  endtask

  // Opens single contexts on slice 0 until the open that follows count more opens takes the given epoch
  task automatic open_until_epoch(input int epoch, input int count);
    int tag;
    int flow;
    int last_epoch;
    int extra;
    packet_record probe;

    // Opens up to four short of the wrap, read back from the last one
    open_single(0, 251);
    take_tag_wait(0, NUM_TAGS - 1, 1, tag);
    probe = queue_packet(0, tag, 64);
    wait_finished(probe);
    step(20);
    read_entry(tag, flow, last_epoch);
    queue_verdict(tag, ACTION_FORWARD);
    give_tag(tag);
    extra = (epoch - 1 - count - last_epoch) & 255;
    if (extra != 0)
      $display("NOTE epoch %0d after 252 opens from epoch %0d; %0d more opens", last_epoch, epoch, extra);
    open_single(0, extra);
  endtask

  task automatic epoch_wrap_case(input int blocker_count);
    int tag_a;
    int blockers[3];
    int flow;
    int epoch;
    int reopened_flow;
    int reopened_epoch;
    int last_flow;
    int last_epoch;
    packet_record old_packet;
    packet_record reopened;
    packet_record blocker_packets[3];
    longint stale_before;
    longint stale_after;
    longint idle_before;
    longint idle_after;

    take_tag_wait(0, NUM_TAGS - 1, 1, tag_a);
    old_packet = queue_packet(0, tag_a, 64);
    wait_finished(old_packet);
    step(20);
    read_entry(tag_a, flow, epoch);
    open_until_epoch(epoch, blocker_count);

    // Forwards fill the stream walker and its next job behind held egress
    set_ready(0, READY_HOLD);
    for (int i = 0; i < blocker_count; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, blockers[i]);
      blocker_packets[i] = queue_packet(0, blockers[i], (i == 0) ? 4000 : 300);
    end
    wait_finished(blocker_packets[blocker_count - 1]);
    step(40);
    read_entry(blockers[blocker_count - 1], last_flow, last_epoch);
    if (last_epoch != ((epoch + 255) & 255))
      fail($sformatf("bench: epoch %0d on the 255th open after epoch %0d", last_epoch, epoch));
    read_counter(REG_SLICE_EVENT + EVENT_VERDICT_STALE, stale_before);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, idle_before);
    queue_verdict(tag_a, ACTION_DROP);
    for (int i = 0; i < blocker_count; i++)
      queue_verdict(blockers[i], ACTION_FORWARD);
    queue_verdict(tag_a, ACTION_FORWARD);
    wait_verdicts_sent();
    step(30);

    // The reopened context of A
    reopened = queue_packet(0, tag_a, 64);
    wait_finished(reopened);
    step(40);
    read_entry(tag_a, reopened_flow, reopened_epoch);
    $display("NOTE tag %0d opened with flow %0d epoch %0d, reopened with flow %0d epoch %0d", tag_a, flow, epoch,
             reopened_flow, reopened_epoch);
    if (reopened_epoch != epoch)
      fail($sformatf("bench: the reopened context has epoch %0d, not %0d", reopened_epoch, epoch));
    set_ready(0, READY_ALWAYS);
    for (int i = 0; i < blocker_count; i++)
      while (blocker_packets[i].fate == FATE_WAITING && cycle - reopened.last_cycle < 8000)
        step(1);
    step(300);
    if (reopened.fate != FATE_WAITING)
      fail($sformatf("a forward of the closed context of tag %0d released packet %0d of its reopened context (flow %0d, epoch %0d)",
                     tag_a, reopened.id, reopened_flow, reopened_epoch));
    read_counter(REG_SLICE_EVENT + EVENT_VERDICT_STALE, stale_after);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, idle_after);
    if (idle_after != idle_before)
      fail("bench: the forward of the old context reached the directory after its close");
    else if (stale_after != stale_before + 1)
      fail($sformatf("slice 0 verdict_stale rose by %0d for a forward of a closed context", stale_after - stale_before));
    queue_verdict(tag_a, ACTION_FORWARD);
    wait_verdicts_sent();
    wait_egress_quiet(100, 4000);
    for (int i = 0; i < blocker_count; i++)
      give_tag(blockers[i]);
    give_tag(tag_a);
  endtask

  // Tag A opens on slice 0 with flow f and epoch e, and its second packet stops in reception. A drop of
  // A takes the first packet and arms the second, so the context stays open while forwards of A fill
  // all 15 FIFO entries behind a head that waits for the stream walker behind held egress. The armed
  // packet's join then closes A, and A reopens on f with e. Every forward must be discarded as stale,
  // and the reopened packet must wait for its own verdict. A full FIFO puts a marked forward in every
  // entry, wherever the write pointer stands.
  task automatic stale_fill_case();
    localparam int FORWARDS = 15;
    int tag_a;
    int blockers[3];
    int flow;
    int epoch;
    int last_flow;
    int last_epoch;
    int reopened_flow;
    int reopened_epoch;
    logic [31:0] state;
    packet_record parked;
    packet_record held;
    packet_record reopened;
    packet_record blocker_packets[3];
    longint stale_before;
    longint stale_after;
    longint idle_before;
    longint idle_after;
    longint start;

    take_tag_wait(0, NUM_TAGS - 1, 1, tag_a);
    parked = queue_packet(0, tag_a, 64);
    wait_finished(parked);
    step(20);
    read_entry(tag_a, flow, epoch);
    open_until_epoch(epoch, 3);

    // Forwards of these fill the stream walker and its next job, and the third waits at the head
    for (int i = 0; i < 3; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, blockers[i]);
      blocker_packets[i] = queue_packet(0, blockers[i], (i == 0) ? 4000 : 300);
    end
    wait_finished(blocker_packets[2]);
    step(40);
    read_entry(blockers[2], last_flow, last_epoch);
    if (last_epoch != ((epoch + 255) & 255))
      fail($sformatf("bench: epoch %0d on the 255th open after epoch %0d", last_epoch, epoch));

    // Second packet of A held in reception
    held = queue_packet(0, tag_a, 1024);
    wait_started(held);
    step(20);
    tx_valid_percent[0] = 0;
    step(4);
    if (held.finished)
      fail($sformatf("bench: packet %0d finished before ingress was held", held.id));

    set_ready(0, READY_HOLD);
    read_counter(REG_SLICE_EVENT + EVENT_VERDICT_STALE, stale_before);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, idle_before);
    queue_verdict(tag_a, ACTION_DROP);
    for (int i = 0; i < 3; i++)
      queue_verdict(blockers[i], ACTION_FORWARD);
    for (int i = 0; i < FORWARDS; i++)
      queue_verdict(tag_a, ACTION_FORWARD);
    wait_verdicts_sent();
    step(40);

    // The armed join closes A, and A reopens
    tx_valid_percent[0] = 100;
    wait_finished(held);
    step(40);
    reg_write_ok(REG_DIR_INDEX, tag_a);
    reg_read(REG_DIR_STATE, state);
    if (state[0] !== 1'b0)
      fail($sformatf("tag %0d still open after its armed packet %0d joined an empty chain", tag_a, held.id));
    reopened = queue_packet(0, tag_a, 64);
    wait_finished(reopened);
    step(40);
    read_entry(tag_a, reopened_flow, reopened_epoch);
    $display("NOTE tag %0d opened with flow %0d epoch %0d, reopened with flow %0d epoch %0d behind %0d forwards",
             tag_a, flow, epoch, reopened_flow, reopened_epoch, FORWARDS);
    if (reopened_flow != flow || reopened_epoch != epoch)
      fail($sformatf("bench: the reopened context has flow %0d epoch %0d, not flow %0d epoch %0d", reopened_flow,
                     reopened_epoch, flow, epoch));

    set_ready(0, READY_ALWAYS);
    start = cycle;
    for (int i = 0; i < 3; i++)
      while (blocker_packets[i].fate == FATE_WAITING && cycle - start < 8000)
        step(1);
    step(300);
    if (reopened.fate != FATE_WAITING)
      fail($sformatf("a forward of the closed context of tag %0d released packet %0d of its reopened context (flow %0d, epoch %0d)",
                     tag_a, reopened.id, reopened_flow, reopened_epoch));
    read_counter(REG_SLICE_EVENT + EVENT_VERDICT_STALE, stale_after);
    read_counter(REG_TOP_EVENT + EVENT_VERDICT_IDLE, idle_after);
    if (idle_after != idle_before)
      fail("bench: a forward of the old context reached the directory after its close");
    else if (stale_after != stale_before + FORWARDS)
      fail($sformatf("slice 0 verdict_stale rose by %0d for %0d forwards of a closed context", stale_after - stale_before,
                     FORWARDS));
    queue_verdict(tag_a, ACTION_FORWARD);
    wait_verdicts_sent();
    wait_egress_quiet(100, 4000);
    if (reopened.fate != FATE_RELEASED)
      fail($sformatf("packet %0d of the reopened context was not released by its own forward", reopened.id));
    for (int i = 0; i < 3; i++)
      give_tag(blockers[i]);
    give_tag(tag_a);
  endtask

  // A hit with no verdict of its flow waiting gives its candidate back at once. Four contexts are open
  // on slice 0, and a long packet of the fourth is in reception.
  task automatic kept_candidate_case();
    int tags[4];
    packet_record packets[4];
    packet_record long_packet;
    logic [31:0] value;

    for (int i = 0; i < 4; i++) begin
      take_tag_wait(0, NUM_TAGS - 1, 1, tags[i]);
      packets[i] = queue_packet(0, tags[i], 64);
    end
    wait_finished(packets[3]);
    step(40);
    long_packet = queue_packet(0, tags[3], 9000);
    wait_started(long_packet);
    step(60);
    reg_read(REG_OCCUPANCY, value);
    if (long_packet.finished)
      fail("bench: the long packet was received before OCCUPANCY was read");
    if (value[24:16] != 4)
      fail($sformatf("slice 0 has %0d flows in use with four contexts open and no verdict waiting", value[24:16]));
    for (int i = 0; i < 4; i++)
      queue_verdict(tags[i], ACTION_DROP);
    wait_verdicts_sent();
    wait_finished(long_packet);
    wait_egress_quiet(200, 8000);
    for (int i = 0; i < 4; i++)
      give_tag(tags[i]);
  endtask

  // Forwards of tag D fill all 15 FIFO entries behind a head that waits for the stream walker, and
  // drain once egress is let go. No context opens on the slice after that, so every entry keeps an
  // unmarked verdict of D's flow. A hit of tag E then finds no verdict queued and must give its
  // candidate back at once, which leaves E's flow the only one in use.
  task automatic kept_candidate_fill_case(input int slice);
    localparam int FORWARDS = 15;
    int tag_d;
    int tag_e;
    int blockers[3];
    packet_record blocker_packets[3];
    packet_record first_d;
    packet_record first_e;
    packet_record long_packet;
    logic [31:0] value;

    take_tag_wait(0, NUM_TAGS - 1, 1, tag_d);
    take_tag_wait(0, NUM_TAGS - 1, 1, tag_e);
    for (int i = 0; i < 3; i++)
      take_tag_wait(0, NUM_TAGS - 1, 1, blockers[i]);
    set_ready(slice, READY_HOLD);
    for (int i = 0; i < 3; i++)
      blocker_packets[i] = queue_packet(slice, blockers[i], (i == 0) ? 4000 : 300);
    first_d = queue_packet(slice, tag_d, 64);
    first_e = queue_packet(slice, tag_e, 64);
    wait_finished(first_e);
    step(40);
    for (int i = 0; i < 3; i++)
      queue_verdict(blockers[i], ACTION_FORWARD);
    for (int i = 0; i < FORWARDS; i++)
      queue_verdict(tag_d, ACTION_FORWARD);
    wait_verdicts_sent();
    step(40);
    set_ready(slice, READY_ALWAYS);
    wait_egress_quiet(200, 8000);
    if (first_d.fate != FATE_RELEASED)
      fail($sformatf("slice %0d: packet %0d, ruled forward 15 times, was not released", slice, first_d.id));

    long_packet = queue_packet(slice, tag_e, 9000);
    wait_started(long_packet);
    step(60);
    reg_read(REG_OCCUPANCY + slice, value);
    if (long_packet.finished)
      fail("bench: the long packet was received before OCCUPANCY was read");
    if (value[24:16] != 1)
      fail($sformatf("slice %0d has %0d flows in use with one context open and its verdicts drained", slice,
                     value[24:16]));
    queue_verdict(tag_e, ACTION_FORWARD);
    wait_verdicts_sent();
    wait_finished(long_packet);
    wait_egress_quiet(200, 8000);
    give_tag(tag_d);
    give_tag(tag_e);
    for (int i = 0; i < 3; i++)
      give_tag(blockers[i]);
  endtask

  task automatic test_cover_order();
    for (int s = 0; s < 4; s++)
      waiting_verdict_case(s);
    for (int s = 0; s < 4; s++)
      late_mark_case(s);
    kept_candidate_case();
    for (int s = 0; s < 4; s++)
      kept_candidate_fill_case(s);
    finish_phase("cover_order");
  endtask

  task automatic test_contexts();
    int tags[4][160];
    packet_record packets[4][160];
    int open_count;
    int sample;
    logic [31:0] value;
    int flows[int];
    longint end_cycle;
    real ingress;
    real egress;
    real total;
    int tag;
    packet_record first;
    packet_record second;

    // Back-to-back new contexts of 64 bytes on every slice; only even ones are ruled at first.
    // 140 open contexts take flows from both halves of a slice's flow table. A build with fewer
    // cells a slice gives a lower count with +open_contexts.
    if (!$value$plusargs("open_contexts=%d", open_count))
      open_count = 140;
    for (int i = 0; i < open_count; i++) begin
      for (int s = 0; s < 4; s++) begin
        take_tag_wait(0, NUM_TAGS - 1, 1, tags[s][i]);
        packets[s][i] = queue_packet(s, tags[s][i], 64);
      end
    end
    for (int s = 0; s < 4; s++)
      wait_finished(packets[s][open_count - 1]);
    step(40);
    for (int s = 0; s < 4; s++) begin
      flows.delete();
      for (int k = 0; k < 6; k++) begin
        sample = 1 + 2 * ((k * (open_count - 2)) / 10);
        reg_write_ok(REG_DIR_INDEX, tags[s][sample]);
        reg_read(REG_DIR_ENTRY, value);
        if (value[1:0] != 2'(s))
          fail($sformatf("DIR_ENTRY %h of a context opened on slice %0d", value, s));
        if (flows.exists(value[9:2]))
          fail($sformatf("contexts of tags %0d and %0d share flow %0d", flows[value[9:2]], tags[s][sample], value[9:2]));
        flows[value[9:2]] = tags[s][sample];
      end
    end
    for (int i = 0; i < open_count / 2; i++)
      for (int s = 0; s < 4; s++)
        queue_verdict(tags[s][2 * ((3 * i) % (open_count / 2))], (i % 5 == 0) ? ACTION_DROP : ACTION_FORWARD);
    wait_verdicts_sent();
    step(300);
    for (int i = 0; i < open_count / 2; i++)
      for (int s = 0; s < 4; s++)
        queue_verdict(tags[s][2 * i + 1], (i % 3 == 0) ? ACTION_DROP : ACTION_FORWARD);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < open_count; i++)
        give_tag(tags[s][i]);
    wait_verdicts_sent();
    wait_egress_quiet(100, 4000);

    // A close racing a new packet of the same tag on slice 0, in every directory bank
    for (int k = 0; k < 128; k++) begin
      take_tag_wait(k / 32, NUM_TAGS - 4 + k / 32, 4, tag);
      first = queue_packet(0, tag, 64 + 64 * (k % 2));
      wait_finished(first);
      step(20);
      vd_queue.push_back('{tag, ACTION_FORWARD, 0, 0, cycle + 9, 1'b0});
      second = queue_packet(0, tag, 64, 1'b0, KEEP_CONTIGUOUS, k % 32);
      wait_finished(second);
      step(40);
      queue_verdict(tag, (k % 4 == 3) ? ACTION_DROP : ACTION_FORWARD);
      wait_verdicts_sent();
      give_tag(tag);
      step(60);
      reg_write_ok(REG_DIR_INDEX, tag);
      reg_read(REG_DIR_STATE, value);
      if (value[0] !== 1'b0)
        fail($sformatf("tag %0d still open after its last packet was ruled (race offset %0d)", tag, k % 32 - 8));
    end
    wait_egress_quiet(100, 4000);
    check_occupancy_zero("close race");

    // A drop racing the lookup of a short packet of its tag, then late verdicts across an epoch wrap
    late_answer_case(1'b0, -8, 14, 1);
    late_answer_case(1'b1, -8, 14, 2);
    epoch_wrap_case(3);
    epoch_wrap_case(2);
    stale_fill_case();

    // Every tag in directory bank 0
    model.cover_margin = 100;
    end_cycle = cycle + 3200;
    for (int s = 0; s < 4; s++) begin
      automatic int slice = s;
      running[0]++;
      fork
        begin
          minimum_packet_slice(slice, end_cycle, 256 * slice, 256 * slice + 252, 4, 100);
          running[0]--;
        end
      join_none
    end
    step(800);
    open_window();
    step(2000);
    close_window(ingress, egress, total);
    $display("FIGURE one_bank_gbps %0.2f", total);
    wait_group(0);
    finish_phase("contexts");
  endtask

  // Random contexts, actions, timings, sizes and back-pressure. A few contexts linger unruled so
  // that packets of their tag on other slices are discarded as mismatches.
  task automatic random_slice(input int slice, input longint end_cycle);
    int tag;
    int count;
    int length;
    int action;
    int verdicts;
    int style;
    packet_record packet;
    packet_record chosen;
    while (cycle < end_cycle) begin
      if (chance(6) && linger_tags.size() != 0) begin
        while (tx_queue[slice].size() != 0 || tx_packet[slice] != null)
          step(1);
        tag = linger_tags[random_range(0, linger_tags.size() - 1)];
        // The packet is sent only once the other slice's lookup has surely been served, so it is a mismatch
        if (model.tag_slice(tag) != slice && model.tag_slice(tag) >= 0 && linger_until[tag] > cycle + 400
            && model.surely_open_elsewhere(tag, slice, cycle)) begin
          packet = queue_packet(slice, tag, random_range(1, 700));
          wait_finished(packet);
        end
        continue;
      end
      take_tag_wait(0, NUM_TAGS - 1, 1, tag);
      count = random_range(1, 5);
      chosen = null;
      for (int i = 0; i < count; i++) begin
        while (tx_queue[slice].size() >= 2)
          step(1);
        length = chance(3) ? random_range(8000, 9500) : chance(20) ? random_range(1, 63) : random_range(64, 1500);
        style = chance(15) ? random_range(0, 2) : KEEP_CONTIGUOUS;
        packet = queue_packet(slice, tag, length, chance(20), style, chance(20) ? random_range(0, 20) : 0);
        if (chosen == null || chance(40))
          chosen = packet;
      end
      if (chance(8)) begin
        automatic int held_tag = tag;
        linger_tags.push_back(tag);
        linger_until[tag] = cycle + 1500;
        wait_started(packet);
        running[3]++;
        fork
          begin
            while (cycle < linger_until[held_tag])
              step(8);
            for (int i = 0; i < linger_tags.size(); i++)
              if (linger_tags[i] == held_tag) begin
                linger_tags.delete(i);
                break;
              end
            step(20);
            queue_verdict(held_tag, ACTION_FORWARD);
            give_tag(held_tag);
            running[3]--;
          end
        join_none
        continue;
      end
      verdicts = chance(25) ? 2 : 1;
      for (int v = 0; v < verdicts; v++) begin
        action = random_range(0, 99);
        action = (action < 45) ? ACTION_FORWARD : (action < 70) ? ACTION_TRUNCATE : (action < 96) ? ACTION_DROP : ACTION_RESERVED;
        plan_verdict((v == 0) ? chosen : packet, random_range(0, 300), tag, action, random_range(0, 3000));
      end
      if (chance(3))
        queue_verdict(random_range(1016, NUM_TAGS - 1), ACTION_FORWARD);
      give_tag_after(packet, tag);
    end
  endtask

  task automatic test_random();
    longint end_cycle;
    logic [31:0] value;
    model.cover_margin = 12;
    // Tags 1016 to 1023 are never opened; verdicts to them are idle
    for (int t = 1016; t < NUM_TAGS; t++)
      tag_taken[t] = 1'b1;
    end_cycle = cycle + 14000;
    for (int s = 0; s < 4; s++) begin
      automatic int slice = s;
      running[0] += 2;
      fork
        begin
          random_slice(slice, end_cycle);
          running[0]--;
        end
        begin
          while (cycle < end_cycle) begin
            set_ready(slice, random_range(0, 3) == 0 ? READY_ALWAYS : READY_RANDOM, random_range(10, 100));
            tx_valid_percent[slice] = chance(50) ? 100 : random_range(30, 100);
            step(random_range(20, 600));
          end
          set_ready(slice, READY_ALWAYS);
          tx_valid_percent[slice] = 100;
          running[0]--;
        end
      join_none
    end
    // A slice full of unruled packets waits for space with TIMEOUT at 0, so a slice whose ingress has
    // been refused for 400 cycles gets a forward for every tag it holds with no verdict taken
    running[0] += 3;
    fork
      begin
        bit ruled[NUM_TAGS];
        while (cycle < end_cycle + 2000) begin
          step(64);
          for (int s = 0; s < 4; s++) begin
            if (in_stalled[s] < 400)
              continue;
            ruled = '{default: 1'b0};
            foreach (model.packets[i])
              if (model.packets[i].slice == s && model.packets[i].fate == FATE_WAITING && !model.packets[i].mismatch &&
                  model.packets[i].sure_cover < 0 && !ruled[model.packets[i].tag]) begin
                ruled[model.packets[i].tag] = 1'b1;
                queue_verdict(model.packets[i].tag, ACTION_FORWARD);
              end
            step(400);
          end
        end
        running[0]--;
      end
      begin
        while (cycle < end_cycle) begin
          vd_valid_percent = chance(50) ? 100 : random_range(20, 100);
          step(random_range(50, 500));
        end
        vd_valid_percent = 100;
        running[0]--;
      end
      begin
        while (cycle < end_cycle) begin
          reg_read(random_range(0, 1) ? REG_OCCUPANCY + random_range(0, 3) : REG_SLICE_EVENT + random_range(0, 31), value);
          step(random_range(50, 400));
        end
        running[0]--;
      end
    join_none
    wait_group(0);
    wait_group(3);
    finish_phase("random");
  endtask

`ifdef PHB_RTL_PROBES
  // COLLAR SELECT CHECKS
  // These probes reach inside the design, so they are built only by the RTL targets of tb.mk, which
  // define PHB_RTL_PROBES. Sign-off builds the bench without them, for netlists as for RTL.
  // Collar k of slice s is number 11s + k (data banks, flow-table halves, link memory), and the
  // directory banks are 44 to 47.
  localparam int COLLARS = 48;

  logic collar_select_before[COLLARS];
  bit   collar_seen[COLLARS];
  int   collar_changes[COLLARS];

  function automatic string collar_name(int number);
    if (number >= 44)
      return $sformatf("directory bank %0d collar", number - 44);
    if (number % 11 < 8)
      return $sformatf("slice %0d bank %0d collar", number / 11, number % 11);
    if (number % 11 < 10)
      return $sformatf("slice %0d flow-table half %0d collar", number / 11, number % 11 - 8);
    return $sformatf("slice %0d link memory collar", number / 11);
  endfunction

  // access: the macro's enable, or its read or write; live: the collar's level is out of reset
  task automatic collar_check(input int number, input logic select, input logic access, input logic bist_access,
                              input logic live, input logic bist_mode);
    collar_seen[number] = 1'b1;
    if (checks_on) begin
      if (select !== collar_select_before[number]) begin
        collar_changes[number]++;
        if (access !== 1'b0)
          fail($sformatf("%s: select changed to %b in a cycle that accesses its SRAM", collar_name(number), select));
      end
      if (select !== 1'b1 && bist_access !== 1'b0)
        fail($sformatf("%s: BIST access with the functional side selected", collar_name(number)));
      if (select !== 1'b0 && live !== 1'b0 && bist_mode !== 1'b1)
        fail($sformatf("%s: BIST side selected after its functional logic left reset", collar_name(number)));
    end
    collar_select_before[number] = select;
  endtask

`define PHB_SLICE_COLLARS(S) \
  for (genvar bank = 0; bank < 8; bank++) begin : g_slice``S``_bank_collar \
    if (bank < dut.u_slice``S.NUM_BANKS) begin : g_present \
      always @(posedge clk_core) \
        collar_check(11 * S + bank, dut.u_slice``S.u_banks.g_bank[bank].u_collar.select, \
                     dut.u_slice``S.u_banks.g_bank[bank].u_collar.mem_enable, \
                     dut.u_slice``S.u_banks.g_bank[bank].u_collar.access_valid, dut.u_slice``S.rst_n, dut.bist_mode); \
    end \
  end \
  for (genvar half = 0; half < 2; half++) begin : g_slice``S``_table_collar \
    always @(posedge clk_core) \
      collar_check(11 * S + 8 + half, dut.u_slice``S.u_control.u_table.g_half[half].u_collar.select, \
                   dut.u_slice``S.u_control.u_table.g_half[half].u_collar.mem_read \
                   | dut.u_slice``S.u_control.u_table.g_half[half].u_collar.mem_write, \
                   dut.u_slice``S.u_control.u_table.g_half[half].u_collar.access_read \
                   | dut.u_slice``S.u_control.u_table.g_half[half].u_collar.access_write, \
                   dut.u_slice``S.rst_n, dut.bist_mode); \
  end \
  always @(posedge clk_core) \
    collar_check(11 * S + 10, dut.u_slice``S.u_control.u_link.u_collar.select, \
                 dut.u_slice``S.u_control.u_link.u_collar.mem_enable, \
                 dut.u_slice``S.u_control.u_link.u_collar.access_valid, dut.u_slice``S.rst_n, dut.bist_mode);

  `PHB_SLICE_COLLARS(0)
  `PHB_SLICE_COLLARS(1)
  `PHB_SLICE_COLLARS(2)
  `PHB_SLICE_COLLARS(3)

  for (genvar bank = 0; bank < 4; bank++) begin : g_directory_collar
    always @(posedge clk_core)
      collar_check(44 + bank, dut.u_directory.gen_bank[bank].u_bank.u_collar.select,
                   dut.u_directory.gen_bank[bank].u_bank.u_collar.mem_enable,
                   dut.u_directory.gen_bank[bank].u_bank.u_collar.access_valid, dut.func_rst_n, dut.bist_mode);
  end

  // Every collar present must have seen its select rise and fall in the BIST runs.
  task automatic collar_coverage();
    int present;
    int expected;
    present = 0;
    expected = 4 * (dut.u_slice0.NUM_BANKS + 3) + 4;
    for (int number = 0; number < COLLARS; number++) begin
      if (!collar_seen[number])
        continue;
      present++;
      if (test_name == "bist" && collar_changes[number] < 2)
        fail($sformatf("%s: select changed %0d times in the BIST runs", collar_name(number), collar_changes[number]));
    end
    if (present != expected)
      fail($sformatf("collar select checks watched %0d collars, expected %0d", present, expected));
  endtask
`endif

`ifdef PHB_RTL_PROBES
  // VIRUS ACTIVITY
  // Each cycle of the virus window must write a beat into a data bank, read one and access the
  // link memory, on every slice. The three are taken at the macros' own enables.
  longint activity_cycles[4];
  longint activity_writes[4];
  longint activity_reads[4];
  longint activity_links[4];
  longint activity_misses[4];
  longint activity_first_miss[4];
  string  activity_first_lack[4];

  function automatic void activity_clear();
    for (int s = 0; s < 4; s++) begin
      activity_cycles[s] = 0;
      activity_writes[s] = 0;
      activity_reads[s] = 0;
      activity_links[s] = 0;
      activity_misses[s] = 0;
      activity_first_miss[s] = -1;
      activity_first_lack[s] = "";
    end
  endfunction

  task automatic activity_sample(input int slice, input logic [7:0] bank_enable, input logic [7:0] bank_write,
                                 input logic link_enable);
    bit    wrote;
    bit    read;
    bit    linked;
    string lack;
    if (!window_open)
      return;
    wrote = |(bank_enable & bank_write) === 1'b1;
    read = |(bank_enable & ~bank_write) === 1'b1;
    linked = link_enable === 1'b1;
    activity_cycles[slice]++;
    activity_writes[slice] += wrote;
    activity_reads[slice] += read;
    activity_links[slice] += linked;
    if (!(wrote && read && linked)) begin
      activity_misses[slice]++;
      if (activity_first_miss[slice] < 0) begin
        lack = "";
        if (!wrote)
          lack = {lack, " write"};
        if (!read)
          lack = {lack, " read"};
        if (!linked)
          lack = {lack, " link"};
        activity_first_miss[slice] = activity_cycles[slice];
        activity_first_lack[slice] = lack;
      end
    end
  endtask

`define PHB_SLICE_ACTIVITY(S) \
  logic [7:0] slice``S``_bank_enable; \
  logic [7:0] slice``S``_bank_write; \
  for (genvar bank = 0; bank < 8; bank++) begin : g_slice``S``_bank_activity \
    if (bank < dut.u_slice``S.NUM_BANKS) begin : g_present \
      assign slice``S``_bank_enable[bank] = dut.u_slice``S.u_banks.g_bank[bank].u_bank.enable; \
      assign slice``S``_bank_write[bank] = dut.u_slice``S.u_banks.g_bank[bank].u_bank.write; \
    end else begin : g_absent \
      assign slice``S``_bank_enable[bank] = 1'b0; \
      assign slice``S``_bank_write[bank] = 1'b0; \
    end \
  end \
  always @(posedge clk_core) \
    activity_sample(S, slice``S``_bank_enable, slice``S``_bank_write, dut.u_slice``S.u_control.u_link.u_memory.enable);

  `PHB_SLICE_ACTIVITY(0)
  `PHB_SLICE_ACTIVITY(1)
  `PHB_SLICE_ACTIVITY(2)
  `PHB_SLICE_ACTIVITY(3)

  task automatic activity_report();
    longint cycles;
    cycles = window_end - window_start;
    for (int s = 0; s < 4; s++) begin
      $display("NOTE slice %0d window %0d cycles: bank write in %0d, bank read in %0d, link access in %0d", s, cycles,
               activity_writes[s], activity_reads[s], activity_links[s]);
      if (activity_cycles[s] != cycles)
        fail($sformatf("slice %0d: activity sampled in %0d cycles of a %0d-cycle window", s, activity_cycles[s],
                       cycles));
      else if (activity_misses[s] != 0)
        fail($sformatf("slice %0d: %0d of %0d virus window cycles lack a bank write, read or link access, the first at window cycle %0d (no%s)",
                       s, activity_misses[s], cycles, activity_first_miss[s], activity_first_lack[s]));
    end
  endtask
`endif

  // SEQUENCE
  // WATCHDOG
  initial begin
    #(200000.0);
    $display("ERROR watchdog: %s still running after 200000 ns, at cycle %0d", test_name, cycle);
    for (int s = 0; s < 4; s++)
      $display("NOTE slice %0d: in_tvalid %b in_tready %b, %0d packets queued, beat %0d of packet %0d; out_tvalid %b out_tready %b",
               s, in_tvalid[s], in_tready[s], tx_queue[s].size(), tx_beat[s], (tx_packet[s] == null) ? -1 : tx_packet[s].id,
               out_tvalid[s], out_tready[s]);
    $display("NOTE vd_valid %b vd_ready %b, %0d verdicts queued, %0d planned; last egress beat at cycle %0d", vd_valid,
             vd_ready, vd_queue.size(), vd_plans.size(), out_last_cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    model = new();
    model.trace = $test$plusargs("trace");
    cycle = 0;
    reg_cycle = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    in_tvalid = '0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = '0;
    in_tuser = '0;
    out_tready = '0;
    vd_valid = 1'b0;
    vd_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    reg_busy = 1'b0;
    reg_ack_before = 1'b0;
    reg_req_before = 1'b0;
    reg_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_quiet_to = 0;
    // Far enough from the top of the range that quiet_from + 2 stays positive.
    quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    quiet_to = 0;
    exempt = 1'b1;
    checks_on = 1'b0;
    bist_quiet = 1'b0;
    bist_faulty = 1'b0;
    window_open = 1'b0;
    probe_packet = null;
    probe_accept_cycle = -1;
    probe_release_cycle = -1;
    verdicts_accepted = 0;
    vd_ready_low_cycles = 0;
    out_last_cycle = 0;
    released_count = 0;
    beat_log_on = 1'b0;
    mode_rise_cycle = -1;
    done_rise_cycle = -1;
    done_fall_cycle = -1;
    done_rises = 0;
    done_falls = 0;
    in_beats_total = 0;
    tag_cursor = 0;
    for (int t = 0; t < NUM_TAGS; t++)
      tag_taken[t] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      tx_packet[s] = null;
      tx_beat[s] = 0;
      tx_gap[s] = 0;
      in_stalled[s] = 0;
      rx_packet[s] = null;
      rx_beat[s] = 0;
      rx_bytes[s] = 0;
      rx_skip[s] = 1'b0;
      rx_pending[s] = 1'b0;
    end
    setup_defaults();
    for (int s = 0; s < 4; s++)
      tx_hold[s] = 1'b1;
    vd_hold = 1'b1;

    // Both resets from time zero, released apart
    repeat (10) @(posedge clk_reg);
    #1.3 rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(core_period_ns * 0.3) rst_core_n = 1'b1;
    step(12);
    exempt = 1'b0;
    checks_on = 1'b1;
    setup_defaults();

    case (test_name)
      // Sign-off's bench takes at most 12 runs, so some runs carry further tests.
      "workload":     begin
        test_workload();
        test_backlog48();
        test_duplex48();
      end
      "virus":        test_virus();
      "backlog48":    test_backlog48();
      "duplex48":     test_duplex48();
      "actions":      test_actions();
      "walk_hold":    test_walk_hold();
      "timeout":      test_timeout();
      "errors":       test_errors();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "bist":         begin
        test_bist();
        test_bist_edges();
      end
      "bist_edges":   test_bist_edges();
      "backpressure": test_backpressure();
      "contexts":     test_contexts();
      "cover_order":  test_cover_order();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
`ifdef PHB_RTL_PROBES
    collar_coverage();
`endif

    $display("NOTE %s: %0d cycles, %0d beats in, %0d packets released, %0d verdicts", test_name, cycle, in_beats_total,
             released_count, verdicts_accepted);
    if (model.errors != 0) begin
      $display("NOTE %0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
