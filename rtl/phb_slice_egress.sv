// Egress read crossbar, output FIFO and pin register.
module phb_slice_egress
  import phb_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             egress_enable,   // registered CONTROL.egress_enable

  // READS IN FLIGHT
  output logic                             read_ready,
  input  logic                             read_issue,
  input  logic [2:0]                       read_bank,
  input  logic [4:0]                       read_bytes,
  input  logic                             read_last,
  input  logic [TAG_W-1:0]                 read_tag,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata,

  // PINS
  output logic                             out_tvalid,
  input  logic                             out_tready,
  output logic [DATA_W-1:0]                out_tdata,
  output logic [KEEP_W-1:0]                out_tkeep,
  output logic                             out_tlast,
  output logic [TAG_W-1:0]                 out_tuser
);

  localparam int BANK_W      = $clog2(NUM_BANKS);
  localparam int FIFO_DEPTH  = 4;
  localparam int CAPACITY    = FIFO_DEPTH + 1;
  localparam int BEAT_W      = DATA_W + KEEP_W + 1 + TAG_W;

  logic              flight_valid;
  logic [BANK_W-1:0] flight_bank;
  logic [4:0]        flight_bytes;
  logic              flight_last;
  logic [TAG_W-1:0]  flight_tag;
  logic [DATA_W-1:0] landing_data;
  logic [KEEP_W-1:0] landing_keep;
  logic [BEAT_W-1:0] landing_beat;
  logic [BEAT_W-1:0] fifo_head;
  logic [2:0]        fifo_count;
  logic              fifo_empty;
  logic              out_valid_q;
  logic              out_free;
  logic              out_load;
  logic              direct;
  logic [2:0]        reserved;
  logic              taken;

  // FLIGHT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_bank  <= '0;
      flight_bytes <= '0;
      flight_last  <= 1'b0;
      flight_tag   <= '0;
    end else begin
      flight_valid <= read_issue;
      if (read_issue) begin
        flight_bank  <= read_bank[BANK_W-1:0];
        flight_bytes <= read_bytes;
        flight_last  <= read_last;
        flight_tag   <= read_tag;
      end
    end
  end

  // READ CROSSBAR
  assign landing_data = bank_rdata[flight_bank];
  assign landing_keep = KEEP_W'(17'h0ffff >> (5'd16 - flight_bytes));
  assign landing_beat = {landing_data, landing_keep, flight_last, flight_tag};

  // OUTPUT FIFO
  // The landing beat is always written into the tail entry, and the late out_tready only decides
  // the push.
  assign fifo_empty = fifo_count == 3'd0;
  assign out_free   = ~out_valid_q | out_tready;
  assign direct     = fifo_empty & out_free;
  assign out_load   = out_free & (flight_valid | ~fifo_empty);

  phb_slice_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (flight_valid),
    .push    (flight_valid & ~direct),
    .pop     (out_free & ~fifo_empty),
    .wdata   (landing_beat),
    .rdata   (fifo_head),
    .count   (fifo_count)
  );

  // PIN REGISTER
  logic out_clk;

  phb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_tkeep <= '0;
      out_tlast <= 1'b0;
      out_tuser <= '0;
    end else if (fifo_empty) begin
      {out_tkeep, out_tlast, out_tuser} <= {landing_keep, flight_last, flight_tag};
    end else begin
      {out_tkeep, out_tlast, out_tuser} <= fifo_head[KEEP_W+TAG_W:0];
    end
    out_tdata <= fifo_empty ? landing_data : fifo_head[BEAT_W-1 -: DATA_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= flight_valid | ~fifo_empty;
    end
  end

  assign out_tvalid = out_valid_q & rst_n;

  // READ CREDIT
  // Reads are issued against every place a beat can be, pin register included. A beat taken at
  // the pins leaves the count a cycle late, because out_tready arrives late in the cycle. A
  // stream still reads a beat every cycle, with three beats counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken      <= 1'b0;
      reserved   <= '0;
      read_ready <= 1'b0;
    end else begin
      taken      <= out_tvalid & out_tready;
      reserved   <= reserved + 3'(read_issue) - 3'(taken);
      read_ready <= egress_enable & (read_issue ? (reserved < 3'(CAPACITY - 1)) : (reserved < 3'(CAPACITY)));
    end
  end

endmodule
