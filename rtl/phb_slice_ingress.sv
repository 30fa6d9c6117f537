// Ingress pin register and skid buffer in front of the cell writer.
module phb_slice_ingress
  import phb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ingress_enable,    // registered CONTROL.ingress_enable

  // PINS
  input  logic              in_tvalid,
  output logic              in_tready,
  input  logic [DATA_W-1:0] in_tdata,
  input  logic [KEEP_W-1:0] in_tkeep,
  input  logic              in_tlast,
  input  logic [TAG_W-1:0]  in_tuser,

  // HEAD BEAT
  output logic              head_valid,
  output logic [DATA_W-1:0] head_data,
  output logic              head_last,
  output logic [3:0]        head_bytes,        // bytes in the beat minus one
  output logic [TAG_W-1:0]  head_tag,
  input  logic              head_pop
);

  localparam int SKID_DEPTH = 4;
  localparam int ENTRY_W    = DATA_W + 1 + 4 + TAG_W;

  logic              ready_q;
  logic              accept;
  logic              mid_packet;
  logic              mid_packet_next;
  logic              pin_valid;
  logic [DATA_W-1:0] pin_data;
  logic [KEEP_W-1:0] pin_keep;
  logic              pin_last;
  logic [TAG_W-1:0]  pin_tag;
  logic [3:0]        pin_bytes;
  logic [2:0]        skid_count;
  logic [2:0]        skid_count_next;
  logic              room;

  assign in_tready = ready_q & rst_n;
  assign accept    = in_tvalid & in_tready;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
    pin_data <= in_tdata;
    pin_keep <= in_tkeep;
    pin_last <= in_tlast;
    pin_tag  <= in_tuser;
  end

  // LAST BEAT BYTE COUNT
  // The highest set keep bit gives the length, and a zero keep counts as a full beat.
  always_comb begin
    pin_bytes = 4'd15;
    if (pin_last && pin_keep != '0) begin
      for (int bit_index = 0; bit_index < KEEP_W; bit_index++) begin
        if (pin_keep[bit_index]) begin
          pin_bytes = 4'(bit_index);
        end
      end
    end
  end

  // SKID BUFFER
  phb_slice_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pin_valid),
    .push    (pin_valid),
    .pop     (head_pop),
    .wdata   ({pin_data, pin_last, pin_bytes, pin_tag}),
    .rdata   ({head_data, head_last, head_bytes, head_tag}),
    .count   (skid_count)
  );

  assign head_valid = skid_count != 3'd0;

  // READY
  // A beat accepted while ready is high is counted before it is known, because in_tvalid arrives
  // too late to reach the ready register through the count.
  assign skid_count_next = skid_count + 3'(pin_valid) - 3'(head_pop);
  assign room            = (skid_count_next + 3'(ready_q)) <= 3'(SKID_DEPTH - 1);
  assign mid_packet_next = accept ? ~in_tlast : mid_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      mid_packet <= 1'b0;
    end else begin
      ready_q    <= room & (ingress_enable | mid_packet_next);
      mid_packet <= mid_packet_next;
    end
  end

endmodule
