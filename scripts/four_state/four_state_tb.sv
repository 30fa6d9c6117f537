`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 1.25;
  localparam real REG_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 16;    // clk_reg cycles with both reset pins low
  localparam int  RUN_CYCLES   = 256;   // clk_core cycles after the core reset is released

  // CLOCKS
  // clk_reg starts 3.3 ns late, so its edges never meet clk_core's.
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // IDLE PORTS
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  wire [3:0]   in_tready;
  wire [3:0]   out_tvalid;
  wire [511:0] out_tdata;
  wire [63:0]  out_tkeep;
  wire [3:0]   out_tlast;
  wire [39:0]  out_tuser;
  wire         vd_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_err;
  wire [35:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  lilypad_phb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_tvalid  (4'b0000),
    .in_tready  (in_tready),
    .in_tdata   ('0),
    .in_tkeep   ('0),
    .in_tlast   (4'b0000),
    .in_tuser   ('0),
    .out_tvalid (out_tvalid),
    .out_tready (4'b1111),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .vd_valid   (1'b0),
    .vd_ready   (vd_ready),
    .vd_data    ('0),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .mbist_mode (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // CONTROL OUTPUTS
  // Each is sampled at the rising edge of its own clock from the first edge
  // after its reset pin is released. Data, keep, user and read data are
  // qualified by these and aren't checked, nor is scan_out, which shows the
  // last flop of each chain and so may be a data register.
  localparam int CORE_COUNT = 15;
  localparam int REG_COUNT  = 2;

  wire [CORE_COUNT-1:0] core_controls = {in_tready, out_tvalid, out_tlast, vd_ready, mbist_done, mbist_fail};
  wire [REG_COUNT-1:0]  reg_controls  = {reg_ack, reg_err};
  string core_names [CORE_COUNT] = '{"in_tready[3]", "in_tready[2]", "in_tready[1]", "in_tready[0]",
                                     "out_tvalid[3]", "out_tvalid[2]", "out_tvalid[1]", "out_tvalid[0]",
                                     "out_tlast[3]", "out_tlast[2]", "out_tlast[1]", "out_tlast[0]",
                                     "vd_ready", "mbist_done", "mbist_fail"};
  string reg_names [REG_COUNT] = '{"reg_ack", "reg_err"};

  bit core_checking = 1'b0;
  bit reg_checking  = 1'b0;
  int core_samples  = 0;
  int reg_samples   = 0;
  int unknown       = 0;
  int core_first_unknown [CORE_COUNT];
  int reg_first_unknown  [REG_COUNT];

  initial begin
    foreach (core_first_unknown[index])
      core_first_unknown[index] = 0;
    foreach (reg_first_unknown[index])
      reg_first_unknown[index] = 0;
  end

  // Each bit is compared with 0 and 1 because Icarus returns 1 from
  // $isunknown on a bit-select with a variable index.
  always @(posedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      for (int index = 0; index < CORE_COUNT; index++) begin
        if (core_controls[CORE_COUNT - 1 - index] !== 1'b0 && core_controls[CORE_COUNT - 1 - index] !== 1'b1) begin
          unknown++;
          if (core_first_unknown[index] == 0)
            core_first_unknown[index] = core_samples;
        end
      end
    end
  end

  always @(posedge clk_reg) begin
    if (reg_checking) begin
      reg_samples++;
      for (int index = 0; index < REG_COUNT; index++) begin
        if (reg_controls[REG_COUNT - 1 - index] !== 1'b0 && reg_controls[REG_COUNT - 1 - index] !== 1'b1) begin
          unknown++;
          if (reg_first_unknown[index] == 0)
            reg_first_unknown[index] = reg_samples;
        end
      end
    end
  end

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_checking = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    $display("reset %0d clk_reg cycles, then %0d clk_core and %0d clk_reg edges sampled", RESET_CYCLES,
             core_samples, reg_samples);
    for (int index = 0; index < CORE_COUNT; index++) begin
      if (core_first_unknown[index] != 0)
        $display("FAIL %-14s unknown from clk_core edge %0d", core_names[index], core_first_unknown[index]);
      else
        $display("ok   %-14s known", core_names[index]);
    end
    for (int index = 0; index < REG_COUNT; index++) begin
      if (reg_first_unknown[index] != 0)
        $display("FAIL %-14s unknown from clk_reg edge %0d", reg_names[index], reg_first_unknown[index]);
      else
        $display("ok   %-14s known", reg_names[index]);
    end
    if (unknown == 0 && core_samples > 0 && reg_samples > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown samples", unknown);
    $finish;
  end

endmodule
