// Register bridge: four-phase port on clk_reg, toggle handshake into clk_core.
module phb_top_bridge (
  // REGISTER PORT
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        reg_core_rst_n,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_err
);

  // REGISTER CLOCK SIDE
  logic        request_toggle;
  logic        answer_sync;
  logic        busy;
  logic [31:0] answer_rdata;
  logic        answer_err;
  logic        answer_toggle;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      reg_err        <= 1'b0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (busy) begin
      if (answer_sync == request_toggle) begin
        busy      <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= answer_rdata;
        reg_err   <= answer_err;
      end
    end else if (reg_req) begin
      request_toggle <= ~request_toggle;
      busy           <= 1'b1;
    end
  end

  // Held from the toggle until the answer returns, so the core samples them stable.
  always_ff @(posedge clk_reg) begin
    if (!busy && !reg_ack && reg_req) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  phb_sync u_answer_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (answer_toggle),
    .q     (answer_sync)
  );

  // CORE CLOCK SIDE
  // The toggle state follows the register-port reset only. A core reset therefore never
  // moves the answer toggle, so clk_reg cannot take a stale answer, and an access pending
  // across a core reset is issued again once the core is out of reset.
  logic request_sync;
  logic request_seen;
  logic issued;
  logic issue_rst_n;

  phb_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (reg_core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign issue_rst_n  = reg_core_rst_n & core_rst_n;
  assign access_valid = (request_sync != request_seen) & ~issued & issue_rst_n;

  always_ff @(posedge clk_core) begin
    if (!reg_core_rst_n) begin
      request_seen  <= 1'b0;
      answer_toggle <= 1'b0;
    end else if (access_done) begin
      request_seen  <= request_sync;
      answer_toggle <= ~answer_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!issue_rst_n) begin
      issued <= 1'b0;
    end else if (access_valid) begin
      issued <= 1'b1;
    end else if (access_done) begin
      issued <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_done) begin
      answer_rdata <= access_rdata;
      answer_err   <= access_err;
    end
  end

endmodule
