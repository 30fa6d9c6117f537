// Verdict FIFO of 16 entries, bypassed when empty, with a credit pulse for each verdict taken.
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

  // HEAD
  output logic        head_valid,
  output logic [9:0]  head_tag,
  output logic [7:0]  head_flow,
  output logic [7:0]  head_epoch,
  output logic [1:0]  head_action,
  output logic [13:0] head_length,
  input  logic        take
);

  localparam int DEPTH = 16;
  localparam int ENTRY_W = 42;

  // A truncate of length 0 frees the packet as a drop does, so it is queued as one.
  logic [1:0]         action;
  logic [ENTRY_W-1:0] entry_in;

  assign action   = vd_action == ACTION_TRUNCATE && vd_length == 14'd0 ? ACTION_DROP : vd_action;
  assign entry_in = {vd_tag, vd_flow, vd_epoch, action, vd_length};

  // POINTERS
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic       empty;
  logic       push;
  logic       pop;

  assign empty = count == 5'd0;
  assign push  = vd_valid & ~(empty & take);
  assign pop   = take & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      vd_credit     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer  <= read_pointer + {3'd0, pop};
      count         <= count + {4'd0, push} - {4'd0, pop};
      vd_credit     <= take;
    end
  end

  // STORAGE
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;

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
  end

  // HEAD, THE INPUT WHEN EMPTY
  logic [ENTRY_W-1:0] head;

  assign head       = empty ? entry_in : entries[read_pointer];
  assign head_valid = ~empty | vd_valid;
  assign {head_tag, head_flow, head_epoch, head_action, head_length} = head;

endmodule
