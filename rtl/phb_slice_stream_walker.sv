// Stream walker: reads the data beats of a run of cells for egress, following their link words.
module phb_slice_stream_walker (
  input  logic        clk,
  input  logic        rst_n,

  // JOB
  // start_select is early and steers the first cell's values. start qualifies the job and
  // arrives late, so it reaches only the read valid and the registers that record the job.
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
  input  logic [7:0]  start_flow,
  output logic        active,
  output logic        finishing,
  output logic        finish_soon,
  output logic [7:0]  flow,

  // DATA READS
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

  // JOB REGISTERS
  logic [7:0]  cut;
  logic [2:0]  cut_bank;
  logic [6:0]  cut_bytes;
  logic [9:0]  tag;
  logic        truncate;
  logic [13:0] length;
  logic        length_short;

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
  logic [7:0]  flight_cell;
  logic        flight_head;
  logic        cut_ready;

  // EFFECTIVE CELL, FROM THE START VALUES IN THE START CYCLE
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
  logic        start_short;

  assign cell_live      = start_select | current_valid;
  assign accept         = ~start_select | start;
  assign cell_number    = start_select ? start_head : current_cell;
  assign cell_bank      = start_select ? start_head_bank : current_bank;
  assign cell_bytes     = start_select ? start_head_bytes : current_bytes;
  assign cell_last      = start_select ? start_head_last : current_last;
  assign cell_is_cut    = start_select ? start_head == start_cut : current_is_cut;
  assign cell_done      = start_select ? 1'b0 : current_done;
  assign beat_index     = start_select ? 3'd0 : beat;
  assign cell_skip      = start_select ? 1'b0 : skip;
  assign start_short    = start_length <= 14'd16;
  assign cell_remaining = start_select ? start_length : remaining;
  assign cell_short     = start_select ? start_short : remaining_short;
  assign cell_truncate  = start_select ? start_truncate : truncate;

  // BEAT
  logic       cell_last_beat;
  logic       natural_last;
  logic [4:0] natural_bytes;
  logic       cut_here;
  logic       truncated;
  logic       issue;
  logic       packet_end;

  assign cell_last_beat = beat_index == cell_bytes[6:4];
  assign natural_last   = cell_last_beat & cell_last;
  assign natural_bytes  = natural_last ? {1'b0, cell_bytes[3:0]} + 5'd1 : 5'd16;
  assign cut_here       = cell_truncate & cell_short & cell_remaining[4:0] <= natural_bytes;
  assign truncated      = cut_here & ~(natural_last & cell_remaining[4:0] == natural_bytes);

  assign read_valid      = cell_live & accept & ~cell_skip & ~cell_done;
  assign read_cell       = cell_number;
  assign read_beat       = beat_index;
  assign read_start_bank = cell_bank;
  assign read_bytes      = cut_here ? cell_remaining[4:0] : natural_bytes;
  assign read_last       = cut_here | natural_last;
  assign read_tag        = start_select ? start_tag : tag;

  assign issue      = cell_live & ~cell_skip & ~cell_done & read_ready;
  assign packet_end = issue & read_last;

  // CELL END AND ADVANCE
  // Nothing lies ahead of the head cell in the start cycle, so the start is kept out of
  // the advance, which steers the cell registers.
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
  assign walk_end         = cell_end & cell_is_cut;
  assign word_cell        = link_word_valid & ~flight_head;
  assign next_from_queue  = queue_count != 2'd0;
  assign next_from_word   = ~next_from_queue & word_cell;
  assign next_is_cut_cell = ~next_from_queue & ~word_cell & cut_ready;
  assign advance          = cell_end & ~cell_is_cut & ~start_select
                          & (next_from_queue | next_from_word | next_is_cut_cell);
  assign pop              = advance & next_from_queue;
  assign skip_next        = (beat_end & cut_here | skip_end) & ~cell_last;

  assign finishing   = active & walk_end;
  assign finish_soon = current_valid & current_is_cut & ~current_done & ~skip
                     & beat + 3'd1 == current_bytes[6:4];

  // FETCH OF LINK WORDS
  // A cell whose word arrives while the cell before it waits is taken straight from the
  // link memory, to shorten the gap between packets of a chain.
  logic [7:0] next_cell;
  logic       next_is_cut;
  logic       start_fetch;
  logic       start_next_known;
  logic       start_next_is_cut;
  logic       push;
  logic [1:0] queue_count_next;
  logic       fetch_continue;

  assign next_cell         = link_rdata[7:0];
  assign next_is_cut       = next_cell == cut;
  assign start_next_known  = start_head_last & start_head != start_cut;
  assign start_next_is_cut = start_next_known & start_head_next == start_cut;
  assign start_fetch       = start & start_head != start_cut & ~start_next_is_cut;
  assign push              = word_cell & ~(advance & next_from_word);
  assign queue_count_next  = queue_count + {1'b0, push} - {1'b0, pop};
  assign fetch_continue    = link_word_valid & ~next_is_cut
                           & (queue_count == 2'd0 | queue_count == 2'd1 & flight_head);
  assign link_request      = fetch_need & queue_count <= 2'd1 | fetch_continue;
  assign link_addr         = fetch_need ? fetch_addr : next_cell;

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
      flight_head   <= 1'b0;
      cut_ready     <= 1'b0;
    end else begin
      if (start) begin
        active     <= ~walk_end;
        fetch_need <= start_fetch;
        fetch_head <= ~start_next_known;
        cut_ready  <= start_next_is_cut;
      end else begin
        if (walk_end) begin
          active <= 1'b0;
        end
        if (link_grant) begin
          fetch_need  <= 1'b0;
          fetch_head  <= 1'b0;
          flight_head <= fetch_need & fetch_head;
        end
        if (link_word_valid) begin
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
    if (start_select) begin
      cut          <= start_cut;
      cut_bank     <= start_cut_bank;
      cut_bytes    <= start_cut_bytes;
      tag          <= start_tag;
      truncate     <= start_truncate;
      length       <= start_length;
      length_short <= start_short;
      flow         <= start_flow;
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
      remaining       <= start_select ? start_length : length;
      remaining_short <= start_select ? start_short : length_short;
    end else if (issue) begin
      remaining       <= cell_remaining - 14'd16;
      remaining_short <= cell_remaining <= 14'd32;
    end else begin
      remaining       <= cell_remaining;
      remaining_short <= cell_short;
    end

    if (start_select) begin
      fetch_addr <= start_next_known ? start_head_next : start_head;
    end else if (link_word_valid && !next_is_cut && !(fetch_continue && link_grant)) begin
      fetch_addr <= next_cell;
    end
    if (link_grant) begin
      flight_cell <= link_addr;
    end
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

  // FREE AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid          <= 1'b0;
      evt_packet_forward  <= 1'b0;
      evt_packet_truncate <= 1'b0;
    end else begin
      free_valid          <= advance | walk_end & accept;
      evt_packet_forward  <= packet_end & accept & ~truncated;
      evt_packet_truncate <= packet_end & accept & truncated;
    end
    free_cell <= cell_number;
  end

endmodule
