// Event counters of the four slices and of the top.
module phb_top_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // EVENTS
  input  logic [3:0][7:0] slice_event,
  input  logic            verdict_accepted,
  input  logic [2:0]      verdict_idle,
  input  logic            verdict_reserved,
  input  logic            timeout_issue,
  input  logic [2:0]      lookup_new,
  input  logic [2:0]      lookup_hit,
  input  logic [2:0]      lookup_mismatch,
  input  logic [2:0]      close_count,

  // ACCESS
  input  logic            access,
  input  logic            write,
  input  logic [5:0]      index,
  input  logic [31:0]     write_data,
  output logic [31:0]     read_data
);

  // Index 8s + e is event e of slice s, index 32 + e is top event e.
  localparam int COUNTERS = 40;

  // EVENT REGISTERS
  logic [COUNTERS-1:0][2:0] step;
  logic [31:0]              slice_pulse;

  assign slice_pulse = slice_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        step[e] <= {2'd0, slice_pulse[e]};
      end
      step[32] <= {2'd0, verdict_accepted};
      step[33] <= verdict_idle;
      step[34] <= {2'd0, verdict_reserved};
      step[35] <= {2'd0, timeout_issue};
      step[36] <= lookup_new;
      step[37] <= lookup_hit;
      step[38] <= lookup_mismatch;
      step[39] <= close_count;
    end
  end

  // SHARED HIGH INCREMENTER
  // Each counter counts its low byte itself and leaves a carry for its upper 24 bits.
  // A pointer visits one counter a cycle and folds a pending carry in through one shared
  // incrementer. A low byte wraps at most every 64 cycles (step 4 at most), and the
  // pointer comes round in 40 cycles plus one pause for each register access.
  logic [COUNTERS-1:0][7:0]  low;
  logic [COUNTERS-1:0][23:0] high;
  logic [COUNTERS-1:0]       carry;
  logic [5:0]                pointer;
  logic [5:0]                select;
  logic [23:0]               high_selected;
  logic [23:0]               high_next;
  logic [23:0]               high_bus;

  assign select        = access ? index : pointer;
  assign high_selected = high[select];
  assign high_next     = high_selected + 24'd1;
  assign high_bus      = write ? write_data[31:8] : high_next;
  assign read_data     = {carry[select] ? high_next : high_selected, low[select]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (!access) begin
      pointer <= (pointer == 6'(COUNTERS - 1)) ? 6'd0 : pointer + 6'd1;
    end
  end

  // COUNTERS
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic        written;
    logic        folded;
    logic [8:0]  low_sum;
    logic        high_enable;
    logic        high_clk;
    logic [23:0] high_count;

    assign written = write & (index == 6'(i));
    assign folded  = ~access & (pointer == 6'(i)) & carry[i];
    assign low_sum = {1'b0, written ? write_data[7:0] : low[i]} + {6'd0, step[i]};

    // A write takes the written value plus the step of the same cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low[i]   <= '0;
        carry[i] <= 1'b0;
      end else begin
        low[i]   <= low_sum[7:0];
        carry[i] <= low_sum[8] | (carry[i] & ~folded & ~written);
      end
    end

    // Open during reset so the upper bits clear.
    assign high_enable = written | folded | ~rst_n;

    phb_clock_gate u_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_count <= '0;
      end else begin
        high_count <= high_bus;
      end
    end

    assign high[i] = high_count;
  end

endmodule
