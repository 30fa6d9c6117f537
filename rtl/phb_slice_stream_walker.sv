// Stream walker: reads the data beats of a run of cells for egress, following their link words.
module phb_slice_stream_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // JOB
  // start_select is early and steers the job's values. start qualifies the job and arrives
  // late, so it reaches only valid bits. A job given while a walk runs waits in the next-job
  // register and starts in the cycle after that walk's last beat.
  input  logic        start_select,
  input  logic        start,
  input  logic [7:0]  start_head,
  input  logic [2:0]  start_head_bank,
  input  logic [6:0]  start_head_bytes,  // byte count minus one
  input  logic        start_head_last,   // head cell ends its packet
  input  logic [7:0]  start_head_next,   // cell after the head when the head cell ends its packet
  input  logic [7:0]  start_cut,
  input  logic [2:0]  start_cut_bank,
  input  logic [6:0]  start_cut_bytes,
  input  logic [9:0]  start_tag,
  input  logic        start_truncate,
  input  logic [13:0] start_length,
  input  logic        start_hold,        // the job's context stays open
  input  logic [7:0]  start_flow,
  output logic        room,              // a job can be given in the next cycle
  output logic        holds,             // the walk in progress holds flow
  output logic [7:0]  flow,
  output logic        next_holds,        // the next job holds next_flow
  output logic [7:0]  next_flow,

  // DATA READS, FROM THE REQUEST REGISTER
  input  logic        read_ready,
  output logic        read_valid,
  output logic [7:0]  read_cell,
  output logic [2:0]  read_beat,
  output logic [2:0]  read_start_bank,
  output logic [4:0]  read_bytes,
  output logic        read_last,
  output logic [9:0]  read_tag,

  // LINK PORT
  output logic        link_request,
  output logic [7:0]  link_addr,
  input  logic        link_grant,
  input  logic        link_word_valid,
  input  logic [18:0] link_rdata,

  // FREED CELLS AND EVENTS
  output logic        free_valid,
  output logic [7:0]  free_cell,
  output logic        evt_packet_forward,
  output logic        evt_packet_truncate
);

  localparam int JOB_W = 79;

  // JOB REGISTERS
  logic [7:0]  cut;
  logic [2:0]  cut_bank;
  logic [6:0]  cut_bytes;
  logic [9:0]  tag;
  logic        truncate;
  logic [13:0] length;
  logic        length_short;
  logic        active;
  logic        hold;

  // CURRENT CELL
  logic        current_valid;
  logic [7:0]  current_cell;
  logic [2:0]  current_bank;
  logic [6:0]  current_bytes;
  logic        current_last;
  logic        current_is_cut;
  logic        current_done;
  logic [2:0]  beat;
  logic        skip;
  logic [13:0] remaining;
  logic        remaining_short;   // remaining is 16 bytes or less

  // CELLS AHEAD
  logic [1:0]       queue_count;
  logic [1:0][7:0]  queue_cell;
  logic [1:0][2:0]  queue_bank;
  logic [1:0][6:0]  queue_bytes;
  logic [1:0]       queue_last;

  // FETCH
  logic        fetch_need;
  logic        fetch_head;
  logic [7:0]  fetch_addr;
  logic [7:0]  grant_cell;
  logic        grant_head;
  logic        grant_unused;
  logic [7:0]  flight_cell;
  logic        flight_head;
  logic        flight_unused;
  logic        cut_ready;

  // REQUEST REGISTER
  logic        load;              // the request register takes a new entry
  logic        free_pending;      // the entry frees its cell when it leaves

  assign load = ~read_valid | read_ready;

  // NEXT JOB
  logic [JOB_W-1:0] start_job;
  logic [JOB_W-1:0] next_job;
  logic [JOB_W-1:0] job;
  logic             idle;
  logic             begin_job;
  logic             job_accept;
  logic             job_start;
  logic             load_next;
  logic [7:0]       job_head;
  logic [2:0]       job_head_bank;
  logic [6:0]       job_head_bytes;
  logic             job_head_last;
  logic [7:0]       job_head_next;
  logic [7:0]       job_cut;
  logic [2:0]       job_cut_bank;
  logic [6:0]       job_cut_bytes;
  logic [9:0]       job_tag;
  logic             job_truncate;
  logic [13:0]      job_length;
  logic             job_hold;
  logic [7:0]       job_flow;
  logic             next_valid;

  assign start_job  = {start_head, start_head_bank, start_head_bytes, start_head_last, start_head_next, start_cut,
                       start_cut_bank, start_cut_bytes, start_tag, start_truncate, start_length, start_hold,
                       start_flow};
  assign idle       = ~current_valid;
  assign begin_job  = idle & (next_valid | start_select);
  assign job        = next_valid ? next_job : start_job;
  assign job_accept = next_valid | start;
  assign job_start  = begin_job & job_accept;
  assign load_next  = start_select & (current_valid | next_valid);
  assign room       = ~(current_valid & next_valid) & ~((current_valid | next_valid) & start_select);

  assign {job_head, job_head_bank, job_head_bytes, job_head_last, job_head_next, job_cut, job_cut_bank,
          job_cut_bytes, job_tag, job_truncate, job_length, job_hold, job_flow} = job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load_next) begin
      next_valid <= start;
    end else if (idle) begin
      next_valid <= 1'b0;
    end
  end

  logic next_clk;

  phb_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_job <= start_job;
  end

  assign next_holds = next_valid & next_job[8];
  assign next_flow  = next_job[7:0];
  assign holds      = active & hold;

  // EFFECTIVE CELL, FROM THE JOB IN ITS FIRST CYCLE
  logic        cell_live;
  logic        accept;
  logic [7:0]  cell_number;
  logic [2:0]  cell_bank;
  logic [6:0]  cell_bytes;
  logic        cell_last;
  logic        cell_is_cut;
  logic        cell_done;
  logic [2:0]  beat_index;
  logic        cell_skip;
  logic [13:0] cell_remaining;
  logic        cell_short;
  logic        cell_truncate;
  logic        job_short;

  assign cell_live      = begin_job | current_valid;
  assign accept         = ~begin_job | job_accept;
  assign cell_number    = begin_job ? job_head : current_cell;
  assign cell_bank      = begin_job ? job_head_bank : current_bank;
  assign cell_bytes     = begin_job ? job_head_bytes : current_bytes;
  assign cell_last      = begin_job ? job_head_last : current_last;
  assign cell_is_cut    = begin_job ? job_head == job_cut : current_is_cut;
  assign cell_done      = begin_job ? 1'b0 : current_done;
  assign beat_index     = begin_job ? 3'd0 : beat;
  assign cell_skip      = begin_job ? 1'b0 : skip;
  assign job_short      = job_length <= 14'd16;
  assign cell_remaining = begin_job ? job_length : remaining;
  assign cell_short     = begin_job ? job_short : remaining_short;
  assign cell_truncate  = begin_job ? job_truncate : truncate;

  // BEAT
  logic       cell_last_beat;
  logic       natural_last;
  logic [4:0] natural_bytes;
  logic       cut_here;
  logic       truncated;
  logic       issue;
  logic       packet_end;
  logic [4:0] beat_bytes;
  logic       beat_last;

  assign cell_last_beat = beat_index == cell_bytes[6:4];
  assign natural_last   = cell_last_beat & cell_last;
  assign natural_bytes  = natural_last ? {1'b0, cell_bytes[3:0]} + 5'd1 : 5'd16;
  assign cut_here       = cell_truncate & cell_short & cell_remaining[4:0] <= natural_bytes;
  assign truncated      = cut_here & ~(natural_last & cell_remaining[4:0] == natural_bytes);
  assign beat_bytes     = cut_here ? cell_remaining[4:0] : natural_bytes;
  assign beat_last      = cut_here | natural_last;

  assign issue      = cell_live & ~cell_skip & ~cell_done & load;
  assign packet_end = issue & beat_last;

  // CELL END AND ADVANCE
  // Nothing lies ahead of the head cell in the start cycle, so the start is kept out of
  // the advance, which steers the cell registers. A cell is left, and freed, only in a cycle
  // in which the request register loads, so its free follows its last read.
  logic beat_end;
  logic skip_end;
  logic cell_end;
  logic walk_end;
  logic word_cell;
  logic next_from_queue;
  logic next_from_word;
  logic next_is_cut_cell;
  logic advance;
  logic pop;
  logic skip_next;

  assign beat_end         = issue & (cell_last_beat | cut_here);
  assign skip_end         = cell_live & cell_skip & ~cell_done;
  assign cell_end         = beat_end | skip_end | cell_live & cell_done;
  assign walk_end         = cell_end & cell_is_cut & load;
  assign word_valid       = link_word_valid & ~flight_unused;
  assign word_cell        = word_valid & ~flight_head;
  assign next_from_queue  = queue_count != 2'd0;
  assign next_from_word   = ~next_from_queue & word_cell;
  assign next_is_cut_cell = ~next_from_queue & ~word_cell & cut_ready;
  assign advance          = cell_end & load & ~cell_is_cut & ~begin_job
                          & (next_from_queue | next_from_word | next_is_cut_cell);
  assign pop              = advance & next_from_queue;
  assign skip_next        = (beat_end & cut_here | skip_end) & ~cell_last;

  // FETCH OF LINK WORDS
  // A cell whose word arrives while the cell before it waits is taken straight from the
  // link memory, to shorten the gap between packets of a chain.
  //
  // The first link read of a job is asked for in the job's first cycle, on the early select
  // alone, so its word arrives by the third beat of the head cell. A read for a job that is
  // not taken, or that needs no read, is marked unused and its word is ignored.
  logic [7:0] next_cell;
  logic       next_is_cut;
  logic       first_request;
  logic [7:0] first_addr;
  logic       word_valid;
  logic       job_fetch;
  logic       job_next_known;
  logic       job_next_is_cut;
  logic       push;
  logic [1:0] queue_count_next;
  logic       fetch_continue;

  assign next_cell        = link_rdata[7:0];
  assign next_is_cut      = next_cell == cut;
  assign job_next_known   = job_head_last & job_head != job_cut;
  assign job_next_is_cut  = job_next_known & job_head_next == job_cut;
  assign job_fetch        = job_start & job_head != job_cut & ~job_next_is_cut;
  assign push             = word_cell & ~(advance & next_from_word);
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};
  assign fetch_continue   = word_valid & ~next_is_cut
                          & (queue_count == 2'd0 | queue_count == 2'd1 & flight_head);
  assign first_request    = begin_job;
  assign first_addr       = job_head_last ? job_head_next : job_head;
  assign link_request     = first_request | fetch_need & queue_count <= 2'd1 | fetch_continue;
  assign link_addr        = first_request ? first_addr : fetch_need ? fetch_addr : next_cell;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      current_valid <= 1'b0;
      current_done  <= 1'b0;
      skip          <= 1'b0;
      queue_count   <= 2'd0;
      fetch_need    <= 1'b0;
      fetch_head    <= 1'b0;
      grant_head    <= 1'b0;
      grant_unused  <= 1'b0;
      flight_head   <= 1'b0;
      flight_unused <= 1'b0;
      cut_ready     <= 1'b0;
    end else begin
      grant_head    <= first_request ? ~job_next_known : fetch_need & fetch_head;
      grant_unused  <= link_grant & first_request & ~(job_start & job_fetch);
      flight_head   <= grant_head;
      flight_unused <= grant_unused;
      if (job_start) begin
        active     <= ~walk_end;
        fetch_need <= job_fetch & ~link_grant;
        fetch_head <= ~job_next_known & ~link_grant;
        cut_ready  <= job_next_is_cut;
      end else begin
        if (walk_end) begin
          active <= 1'b0;
        end
        if (link_grant) begin
          fetch_need <= 1'b0;
          fetch_head <= 1'b0;
        end
        if (word_valid) begin
          if (next_is_cut) begin
            cut_ready <= 1'b1;
          end else if (!(fetch_continue && link_grant)) begin
            fetch_need <= 1'b1;
          end
        end
        if (advance && next_is_cut_cell) begin
          cut_ready <= 1'b0;
        end
      end
      queue_count <= queue_count_next;
      if (advance) begin
        current_valid <= 1'b1;
        current_done  <= 1'b0;
      end else begin
        current_valid <= cell_live & accept & ~walk_end;
        current_done  <= ~walk_end & cell_end;
      end
      if (beat_end || skip_end) begin
        skip <= skip_next;
      end else begin
        skip <= cell_skip;
      end
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (begin_job) begin
      cut          <= job_cut;
      cut_bank     <= job_cut_bank;
      cut_bytes    <= job_cut_bytes;
      tag          <= job_tag;
      truncate     <= job_truncate;
      length       <= job_length;
      length_short <= job_short;
      hold         <= job_hold;
      flow         <= job_flow;
    end

    if (advance && next_from_queue) begin
      current_cell   <= queue_cell[0];
      current_bank   <= queue_bank[0];
      current_bytes  <= queue_bytes[0];
      current_last   <= queue_last[0];
      current_is_cut <= 1'b0;
      beat           <= 3'd0;
    end else if (advance && next_from_word) begin
      current_cell   <= flight_cell;
      current_bank   <= link_rdata[18:16];
      current_bytes  <= link_rdata[14:8];
      current_last   <= link_rdata[15];
      current_is_cut <= 1'b0;
      beat           <= 3'd0;
    end else if (advance) begin
      current_cell   <= cut;
      current_bank   <= cut_bank;
      current_bytes  <= cut_bytes;
      current_last   <= 1'b1;
      current_is_cut <= 1'b1;
      beat           <= 3'd0;
    end else begin
      current_cell   <= cell_number;
      current_bank   <= cell_bank;
      current_bytes  <= cell_bytes;
      current_last   <= cell_last;
      current_is_cut <= cell_is_cut;
      beat           <= issue & ~beat_end ? beat_index + 3'd1 : beat_index;
    end

    if (issue && packet_end) begin
      remaining       <= begin_job ? job_length : length;
      remaining_short <= begin_job ? job_short : length_short;
    end else if (issue) begin
      remaining       <= cell_remaining - 14'd16;
      remaining_short <= cell_remaining <= 14'd32;
    end else begin
      remaining       <= cell_remaining;
      remaining_short <= cell_short;
    end

    if (begin_job) begin
      fetch_addr <= job_next_known ? job_head_next : job_head;
    end else if (word_valid && !next_is_cut && !(fetch_continue && link_grant)) begin
      fetch_addr <= next_cell;
    end
    if (link_grant) begin
      grant_cell <= link_addr;
    end
    flight_cell <= grant_cell;
  end

  // QUEUE OF CELLS AHEAD
  always_ff @(posedge clk) begin
    if (pop) begin
      queue_cell[0]  <= queue_cell[1];
      queue_bank[0]  <= queue_bank[1];
      queue_bytes[0] <= queue_bytes[1];
      queue_last[0]  <= queue_last[1];
    end
    if (push && queue_count - {1'b0, pop} == 2'd0) begin
      queue_cell[0]  <= flight_cell;
      queue_bank[0]  <= link_rdata[18:16];
      queue_bytes[0] <= link_rdata[14:8];
      queue_last[0]  <= link_rdata[15];
    end
    if (push && queue_count - {1'b0, pop} == 2'd1) begin
      queue_cell[1]  <= flight_cell;
      queue_bank[1]  <= link_rdata[18:16];
      queue_bytes[1] <= link_rdata[14:8];
      queue_last[1]  <= link_rdata[15];
    end
  end

  // REQUEST REGISTER
  // The read leaves for the banks from here, so the decision and the walk stay off the
  // bank address path. An entry may carry only a free, which leaves in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      free_pending <= 1'b0;
    end else if (load) begin
      read_valid   <= cell_live & accept & ~cell_skip & ~cell_done;
      free_pending <= advance | walk_end & accept;
    end
    if (load) begin
      read_cell       <= cell_number;
      read_beat       <= beat_index;
      read_start_bank <= cell_bank;
      read_bytes      <= beat_bytes;
      read_last       <= beat_last;
      read_tag        <= begin_job ? job_tag : tag;
    end
  end

  // FREE AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid          <= 1'b0;
      evt_packet_forward  <= 1'b0;
      evt_packet_truncate <= 1'b0;
    end else begin
      free_valid          <= free_pending & load;
      evt_packet_forward  <= packet_end & accept & ~truncated;
      evt_packet_truncate <= packet_end & accept & truncated;
    end
    free_cell <= read_cell;
  end

endmodule
