// Reference model of the packet hold buffer as seen at its ports.
package phb_ref_model;

  // ACTION CODES
  localparam int ACTION_FORWARD  = 0;
  localparam int ACTION_TRUNCATE = 1;
  localparam int ACTION_DROP     = 2;
  localparam int ACTION_RESERVED = 3;

  // SIZES
  localparam int NUM_SLICES       = 4;
  localparam int NUM_TAGS         = 1024;
  localparam int BEAT_BYTES       = 16;
  localparam int CELL_BYTES       = 128;
  localparam int MAX_PACKET_BYTES = 9216;
  localparam longint NEVER        = 64'h3FFF_FFFF_FFFF_FFFF;

  // SLICE EVENTS
  localparam int EVENT_PACKET_IN       = 0;
  localparam int EVENT_PACKET_FORWARD  = 1;
  localparam int EVENT_PACKET_TRUNCATE = 2;
  localparam int EVENT_PACKET_DROP     = 3;
  localparam int EVENT_PACKET_MISMATCH = 4;
  localparam int EVENT_PACKET_OVERSIZE = 5;
  localparam int EVENT_VERDICT_STALE   = 6;
  localparam int EVENT_VERDICT_EMPTY   = 7;

  // TOP EVENTS
  localparam int EVENT_VERDICT_ACCEPTED = 0;
  localparam int EVENT_VERDICT_IDLE     = 1;
  localparam int EVENT_VERDICT_RESERVED = 2;
  localparam int EVENT_TIMEOUT          = 3;
  localparam int EVENT_LOOKUP_NEW       = 4;
  localparam int EVENT_LOOKUP_HIT       = 5;
  localparam int EVENT_LOOKUP_MISMATCH  = 6;
  localparam int EVENT_CLOSE            = 7;

  // LAST BEAT KEEP STYLES
  localparam int KEEP_CONTIGUOUS = 0;
  localparam int KEEP_ZERO       = 1;
  localparam int KEEP_SPARSE     = 2;

  typedef enum int {
    FATE_WAITING,
    FATE_RELEASED,
    FATE_FREED,
    FATE_LOST
  } fate_t;

  // PACKET DATA
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Beat 0 carries the packet number in its low bytes, so a released packet can be told from its
  // neighbours by its first beat. Toggling packets invert every bit from one beat to the next.
  function automatic logic [127:0] beat_data(input int unsigned id, input int unsigned beat, input bit toggle);
    logic [127:0] base;
    base = {mix(id, 32'd1), mix(id, 32'd2), mix(id, 32'd3), id};
    if (toggle)
      return beat[0] ? ~base : base;
    if (beat == 0)
      return base;
    return {mix(id, 4 * beat + 4), mix(id, 4 * beat + 5), mix(id, 4 * beat + 6), mix(id, 4 * beat + 7)};
  endfunction

  function automatic int stored_bytes(input int length);
    return (length > MAX_PACKET_BYTES) ? MAX_PACKET_BYTES : length;
  endfunction

  function automatic int cells_of(input int length);
    return (stored_bytes(length) + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  class packet_record;
    int         id;
    int         slice;
    int         tag;
    int         length;                 // bytes sent, as the slice counts them
    int         stored;                 // bytes kept, at most 9,216
    bit         toggle;
    int         keep_style;
    int         gap;                    // idle cycles before the first beat
    bit         started;
    bit         finished;
    longint     first_cycle;
    longint     last_cycle;
    bit         mismatch;
    int         covering[$];               // verdicts that may cover it
    int         sure_cover;             // first verdict that surely covers it
    fate_t      fate;
    int         out_length;
    longint     done_cycle;

    function new(int id, int slice, int tag, int length, bit toggle);
      this.id = id;
      this.slice = slice;
      this.tag = tag;
      this.length = length;
      this.stored = stored_bytes(length);
      this.toggle = toggle;
      this.keep_style = KEEP_CONTIGUOUS;
      this.gap = 0;
      this.started = 0;
      this.finished = 0;
      this.first_cycle = -1;
      this.last_cycle = -1;
      this.mismatch = 0;
      this.sure_cover = -1;
      this.fate = FATE_WAITING;
      this.out_length = 0;
      this.done_cycle = -1;
    endfunction

    function int beats();
      return (length + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction
  endclass

  class verdict_record;
    int     index;
    int     tag;
    int     action;
    int     length;
    longint early;                      // packets that start before it may be covered
    longint late;                       // and those that start from then on are not
    bit     optional;                   // a scanner verdict that may be cancelled
    bit     scanner;
    int     slice;                      // where its tag was open when it was accepted
    int     may_count;
    int     sure_count;

    function new(int index, int tag, int action, int length, longint early, longint late);
      this.index = index;
      this.tag = tag;
      this.action = action;
      this.length = length;
      this.early = early;
      this.late = late;
      this.optional = 0;
      this.scanner = 0;
      this.slice = -1;
      this.may_count = 0;
      this.sure_count = 0;
    endfunction

    function bit releases();
      return action == ACTION_FORWARD || (action == ACTION_TRUNCATE && length != 0);
    endfunction

    function bit frees();
      return action == ACTION_DROP || (action == ACTION_TRUNCATE && length == 0);
    endfunction
  endclass

  class phb_model;
    // A lookup at least cover_margin cycles ahead of a verdict is served first. A walker is taken to
    // be done with a packet walk_guard cycles after its last beat leaves, and a drop walker to free a
    // cell within drop_cycles while ingress and the stream walker take the link port first.
    int            cover_margin = 6;
    int            walk_guard = 32;
    int            drop_cycles = 4;
    int            close_guard = 64;
    int            drop_guard = 256;
    int            stall_guard = 8;

    longint        now;
    bit            trace;
    int            errors;
    int            next_id = 1;
    packet_record  packets[$];
    packet_record  tag_packets[NUM_TAGS][$];
    packet_record  slice_work[NUM_SLICES][$];   // packets a walker may still be busy with
    verdict_record waiting[NUM_TAGS][$];        // verdicts that may still sit in a slice's FIFO
    verdict_record verdicts[$];
    int            port_verdicts;
    int            reserved_verdicts;
    int            scanner_sure;
    int            scanner_optional;
    logic [31:0]   counter_offset[int];
    longint        intake_stall[NUM_SLICES];    // last cycle a slice refused an offered beat

    function new();
      now = 0;
      errors = 0;
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // Core reset or BIST: every stored packet and every count is gone
    function void reset();
      foreach (packets[i])
        if (packets[i].fate == FATE_WAITING)
          packets[i].fate = FATE_LOST;
      packets.delete();
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_packets[t].delete();
        waiting[t].delete();
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        slice_work[s].delete();
        intake_stall[s] = -1000;
      end
      verdicts.delete();
      port_verdicts = 0;
      reserved_verdicts = 0;
      scanner_sure = 0;
      scanner_optional = 0;
      counter_offset.delete();
    endfunction

    function packet_record new_packet(int slice, int tag, int length, bit toggle);
      packet_record packet;
      packet = new(next_id, slice, tag, length, toggle);
      next_id++;
      return packet;
    endfunction

    // INGRESS

    function bit only_frees(packet_record packet);
      if (packet.sure_cover < 0)
        return 0;
      foreach (packet.covering[i])
        if (verdicts[packet.covering[i]].releases())
          return 0;
      return 1;
    endfunction

    // A packet no longer holds its tag open once it has left and the close has surely followed
    function bit retired(packet_record packet, longint cycle);
      longint last_verdict;
      if (packet.mismatch || packet.fate == FATE_LOST)
        return 1;
      if (packet.fate == FATE_RELEASED || packet.fate == FATE_FREED)
        return packet.done_cycle + close_guard <= cycle;
      if (!only_frees(packet))
        return 0;
      last_verdict = 0;
      foreach (packet.covering[i])
        if (verdicts[packet.covering[i]].late > last_verdict)
          last_verdict = verdicts[packet.covering[i]].late;
      if (last_verdict >= NEVER)
        return 0;
      return last_verdict + drop_guard + drop_cycles * cells_of(packet.length) <= cycle;
    endfunction

    // Retired packets are dropped from the tag's list, which keeps the searches short
    function bit tag_retired(int tag, longint cycle);
      bit all_retired;
      all_retired = 1;
      for (int i = 0; i < tag_packets[tag].size(); i++) begin
        if (retired(tag_packets[tag][i], cycle)) begin
          tag_packets[tag].delete(i);
          i--;
        end else begin
          all_retired = 0;
        end
      end
      return all_retired;
    endfunction

    // Slice that holds the tag open, or -1
    function int tag_slice(int tag);
      for (int i = tag_packets[tag].size() - 1; i >= 0; i--)
        if (!tag_packets[tag][i].mismatch && tag_packets[tag][i].fate != FATE_LOST)
          return tag_packets[tag][i].slice;
      return -1;
    endfunction

    // A packet of the tag waits on another slice, uncovered, and its lookup has surely been served
    function bit surely_open_elsewhere(int tag, int slice, longint cycle);
      packet_record other;
      foreach (tag_packets[tag][i]) begin
        other = tag_packets[tag][i];
        if (other.slice == slice || other.mismatch || other.fate == FATE_LOST)
          continue;
        if (other.fate == FATE_WAITING && other.covering.size() == 0 && other.first_cycle + cover_margin <= cycle)
          return 1;
      end
      return 0;
    endfunction

    function void packet_start(packet_record packet, longint cycle);
      bit open_elsewhere;
      bit unsure;
      packet_record other;
      packet.started = 1;
      packet.first_cycle = cycle;
      open_elsewhere = surely_open_elsewhere(packet.tag, packet.slice, cycle);
      unsure = 0;
      foreach (tag_packets[packet.tag][i]) begin
        other = tag_packets[packet.tag][i];
        if (other.slice == packet.slice || other.mismatch || other.fate == FATE_LOST)
          continue;
        if (!open_elsewhere && !retired(other, cycle))
          unsure = 1;
      end
      if (open_elsewhere) begin
        packet.mismatch = 1;
        slice_work[packet.slice].push_back(packet);
      end else if (unsure)
        error($sformatf("bench: tag %0d started on slice %0d before its context on another slice surely closed",
                        packet.tag, packet.slice));
      packets.push_back(packet);
      tag_packets[packet.tag].push_back(packet);
      if (trace)
        $display("TRACE %0d start packet %0d slice %0d tag %0d length %0d%s", cycle, packet.id, packet.slice,
                 packet.tag, packet.length, packet.mismatch ? " mismatch" : "");
      if (!packet.mismatch)
        refresh_waiting(packet);
    endfunction

    // WALKER WORK

    // Cycle by which the slice's walkers are surely done with a packet, or NEVER while that is unknown
    function longint work_done(packet_record packet);
      longint last_verdict;
      int cells;
      cells = cells_of(packet.length);
      if (packet.fate == FATE_LOST)
        return 0;
      if (packet.mismatch)
        return packet.finished ? packet.last_cycle + drop_cycles * cells + walk_guard : NEVER;
      if (packet.fate == FATE_RELEASED)
        return packet.done_cycle + walk_guard + ((packet.out_length < packet.stored) ? drop_cycles * cells : 0);
      if (packet.fate == FATE_FREED)
        return packet.done_cycle + drop_cycles * cells + walk_guard;
      if (packet.covering.size() == 0)
        return 0;
      if (!only_frees(packet))
        return NEVER;
      last_verdict = 0;
      foreach (packet.covering[i])
        if (verdicts[packet.covering[i]].late > last_verdict)
          last_verdict = verdicts[packet.covering[i]].late;
      if (last_verdict >= NEVER)
        return NEVER;
      return last_verdict + drop_cycles * cells + walk_guard;
    endfunction

    // Cycle by which every walk that verdicts ahead of this one started on its slice is surely over.
    // Work that is already over is dropped from the slice's list.
    function longint work_ahead(verdict_record verdict);
      longint done;
      longint latest;
      packet_record packet;
      latest = 0;
      for (int i = 0; i < slice_work[verdict.slice].size(); i++) begin
        packet = slice_work[verdict.slice][i];
        done = work_done(packet);
        if (done < now) begin
          slice_work[verdict.slice].delete(i);
          i--;
          continue;
        end
        if (!packet.mismatch && (packet.covering.size() == 0 || packet.covering[0] >= verdict.index))
          continue;
        if (done > latest)
          latest = done;
      end
      return latest;
    endfunction

    // A verdict that may wait in its slice's FIFO takes effect once the walks ahead of it are over.
    // It covers only packets whose lookups the directory served before it, so a packet that starts
    // while it waits is never its own.
    function void refresh_waiting(packet_record packet);
      verdict_record verdict;
      longint done;
      for (int i = 0; i < waiting[packet.tag].size(); i++) begin
        verdict = waiting[packet.tag][i];
        if (verdict.late >= NEVER) begin
          done = work_ahead(verdict);
          if (done < NEVER)
            verdict.late = (done > verdict.early) ? done : verdict.early;
        end
        if (verdict.late < packet.first_cycle) begin
          waiting[packet.tag].delete(i);
          i--;
        end
      end
    endfunction

    function void packet_end(packet_record packet, longint cycle);
      packet.finished = 1;
      packet.last_cycle = cycle;
    endfunction

    // VERDICTS

    // A verdict covers each packet of its tag whose lookup the directory served first, and the margin
    // leaves the order free near the verdict. A first beat that the slice could not take in at once
    // sends its lookup late, so a slice that refused a beat around it leaves the order free as well.
    function void apply_cover(verdict_record verdict);
      packet_record packet;
      int state;                         // 0 no, 1 may, 2 sure
      foreach (tag_packets[verdict.tag][i]) begin
        packet = tag_packets[verdict.tag][i];
        if (packet.mismatch || packet.fate != FATE_WAITING || !packet.started || packet.sure_cover >= 0)
          continue;
        if (packet.first_cycle >= verdict.late)
          state = 0;
        else if (packet.first_cycle + cover_margin <= verdict.early && !verdict.optional
                 && intake_stall[packet.slice] < packet.first_cycle - stall_guard)
          state = 2;
        else
          state = 1;
        if (state == 0)
          continue;
        // The verdict surely covers something only if no earlier verdict may have taken the packet
        if (state == 2 && packet.covering.size() == 0)
          verdict.sure_count++;
        packet.covering.push_back(verdict.index);
        if (packet.covering.size() == 1)
          slice_work[packet.slice].push_back(packet);
        if (trace)
          $display("TRACE %0d verdict %0d (tag %0d action %0d length %0d) %s packet %0d", now, verdict.index,
                   verdict.tag, verdict.action, verdict.length, (state == 2) ? "covers" : "may cover", packet.id);
        verdict.may_count++;
        if (state == 2)
          packet.sure_cover = verdict.index;
      end
    endfunction

    function int verdict(int tag, int action, int length, longint cycle);
      verdict_record record;
      record = new(verdicts.size(), tag, action, length, cycle, cycle);
      verdicts.push_back(record);
      port_verdicts++;
      if (action == ACTION_RESERVED) begin
        reserved_verdicts++;
      end else begin
        apply_cover(record);
        hold_if_busy(record);
      end
      return record.index;
    endfunction

    // A verdict behind walks on its slice takes effect only when they are over
    function void hold_if_busy(verdict_record verdict);
      longint done;
      verdict.slice = tag_slice(verdict.tag);
      if (verdict.slice < 0)
        return;
      done = work_ahead(verdict);
      if (done <= verdict.early)
        return;
      verdict.late = done;
      waiting[verdict.tag].push_back(verdict);
      if (trace)
        $display("TRACE %0d verdict %0d (tag %0d) may wait behind walks until %0d", now, verdict.index, verdict.tag,
                 (done >= NEVER) ? -1 : done);
    endfunction

    // A scanner verdict reaches the directory somewhere in [early, late], or never when optional
    function int scanner_verdict(int tag, int action, int length, longint early, longint late, bit optional);
      verdict_record record;
      record = new(verdicts.size(), tag, action, length, early, late);
      record.optional = optional;
      record.scanner = 1;
      verdicts.push_back(record);
      if (optional)
        scanner_optional++;
      else
        scanner_sure++;
      apply_cover(record);
      record.slice = tag_slice(tag);
      return record.index;
    endfunction

    // EGRESS

    function bit may_release(packet_record packet);
      foreach (packet.covering[i])
        if (verdicts[packet.covering[i]].releases())
          return 1;
      return 0;
    endfunction

    function bit may_free(packet_record packet);
      foreach (packet.covering[i])
        if (verdicts[packet.covering[i]].frees())
          return 1;
      return 0;
    endfunction

    function bit beat_matches(packet_record packet, int beat, logic [127:0] data, logic [15:0] keep);
      logic [127:0] expected;
      expected = beat_data(packet.id, beat, packet.toggle);
      for (int b = 0; b < BEAT_BYTES; b++)
        if (keep[b] && data[8 * b +: 8] != expected[8 * b +: 8])
          return 0;
      return 1;
    endfunction

    // The released packet that a first beat on a slice belongs to, or null
    function packet_record identify(int slice, int tag, logic [127:0] data, logic [15:0] keep);
      packet_record packet;
      if (tag < 0 || tag >= NUM_TAGS)
        return null;
      foreach (tag_packets[tag][i]) begin
        packet = tag_packets[tag][i];
        if (packet.slice != slice || packet.mismatch || packet.fate != FATE_WAITING || !packet.started)
          continue;
        if (!may_release(packet))
          continue;
        if (beat_matches(packet, 0, data, keep))
          return packet;
        if (packet.sure_cover >= 0 && !may_free(packet))
          return null;
      end
      return null;
    endfunction

    function void packet_output(packet_record packet, int out_length, longint cycle);
      bit allowed;
      verdict_record record;
      packet_record earlier;
      allowed = 0;
      foreach (packet.covering[i]) begin
        record = verdicts[packet.covering[i]];
        if (record.action == ACTION_FORWARD && out_length == packet.stored)
          allowed = 1;
        if (record.action == ACTION_TRUNCATE && record.length != 0) begin
          if (out_length == ((record.length < packet.stored) ? record.length : packet.stored))
            allowed = 1;
        end
      end
      if (!packet.finished)
        error($sformatf("packet %0d (slice %0d, tag %0d) released before its last beat was accepted",
                        packet.id, packet.slice, packet.tag));
      if (!allowed)
        error($sformatf("packet %0d (slice %0d, tag %0d, %0d bytes stored) released with %0d bytes; no verdict allows that",
                        packet.id, packet.slice, packet.tag, packet.stored, out_length));
      if (trace)
        $display("TRACE %0d released packet %0d slice %0d tag %0d, %0d bytes", cycle, packet.id, packet.slice,
                 packet.tag, out_length);
      packet.fate = FATE_RELEASED;
      packet.out_length = out_length;
      packet.done_cycle = cycle;
      foreach (tag_packets[packet.tag][i]) begin
        earlier = tag_packets[packet.tag][i];
        if (earlier == packet)
          break;
        if (earlier.slice != packet.slice || earlier.mismatch || earlier.fate != FATE_WAITING || !earlier.started)
          continue;
        if (may_free(earlier)) begin
          earlier.fate = FATE_FREED;
          earlier.done_cycle = cycle;
        end else begin
          error($sformatf("packet %0d (slice %0d, tag %0d) released ahead of packet %0d of the same flow",
                          packet.id, packet.slice, packet.tag, earlier.id));
          earlier.fate = FATE_FREED;
        end
      end
    endfunction

    // Settles every packet once traffic has drained: a packet not seen must have been freeable
    function void final_check();
      packet_record packet;
      foreach (packets[i]) begin
        packet = packets[i];
        if (packet.fate != FATE_WAITING || packet.mismatch)
          continue;
        if (!packet.finished)
          error($sformatf("packet %0d (slice %0d, tag %0d) never finished at ingress", packet.id, packet.slice, packet.tag));
        else if (may_free(packet)) begin
          packet.fate = FATE_FREED;
          packet.done_cycle = now;
        end else if (packet.covering.size() == 0)
          error($sformatf("packet %0d (slice %0d, tag %0d) never covered by a verdict", packet.id, packet.slice, packet.tag));
        else
          error($sformatf("packet %0d (slice %0d, tag %0d) covered for release and never seen at egress",
                          packet.id, packet.slice, packet.tag));
      end
    endfunction

    // COUNTERS

    function void slice_event_range(int slice, int event_index, output longint low, output longint high);
      low = 0;
      foreach (packets[i]) begin
        if (packets[i].slice != slice || !packets[i].finished || packets[i].fate == FATE_LOST)
          continue;
        case (event_index)
          EVENT_PACKET_IN:       if (!packets[i].mismatch) low++;
          EVENT_PACKET_FORWARD:  if (packets[i].fate == FATE_RELEASED && packets[i].out_length == packets[i].stored) low++;
          EVENT_PACKET_TRUNCATE: if (packets[i].fate == FATE_RELEASED && packets[i].out_length < packets[i].stored) low++;
          EVENT_PACKET_DROP:     if (packets[i].fate == FATE_FREED) low++;
          EVENT_PACKET_MISMATCH: if (packets[i].mismatch) low++;
          EVENT_PACKET_OVERSIZE: if (packets[i].length > MAX_PACKET_BYTES) low++;
          default: ;
        endcase
      end
      high = low;
    endfunction

    // Verdicts that surely and that possibly cover nothing; each is counted idle, stale or empty
    function void empty_verdict_range(output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (verdicts[i]) begin
        if (verdicts[i].action == ACTION_RESERVED)
          continue;
        if (verdicts[i].optional) begin
          high++;
        end else if (verdicts[i].may_count == 0) begin
          low++;
          high++;
        end else if (verdicts[i].sure_count == 0) begin
          high++;
        end
      end
    endfunction

    function longint lookup_total();
      longint count;
      count = 0;
      foreach (packets[i])
        if (packets[i].started && packets[i].fate != FATE_LOST)
          count++;
      return count;
    endfunction

    function longint mismatch_total();
      longint count;
      count = 0;
      foreach (packets[i])
        if (packets[i].started && packets[i].mismatch && packets[i].fate != FATE_LOST)
          count++;
      return count;
    endfunction
  endclass

endpackage
