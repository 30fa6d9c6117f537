// Memory BIST controller: March C- over every SRAM of the block at speed.
module phb_top_mbist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mbist_mode,
  input  logic             start_request,
  input  logic [3:0][10:0] slice_fail,
  input  logic [3:0]       bank_fail,

  output logic             running,
  output logic             done,
  output logic             fail,
  output logic [3:0][10:0] slice_fail_held,

  // BIST BUS
  output logic             bist_mode,
  output logic             bist_clear,
  output logic             bist_valid,
  output logic             bist_write,
  output logic [7:0]       bist_addr,
  output logic             bist_pattern
);

  // The last read sets a collar's sticky result three cycles after it leaves here (access
  // register, macro read, compare), and the top holds that result one cycle later.
  localparam logic [7:0] DRAIN_CYCLES = 8'd15;

  logic       mode_pin;         // the pin, registered once
  logic       mode_seen;
  logic       start;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic       draining;
  logic       last_op;
  logic       descending;
  logic       op_write;
  logic       op_pattern;
  logic       read_pattern;

  // The pin is taken into one flop and its edge found on registered copies, so one edge
  // reaches every flop that start loads in the same cycle.
  assign start = ~running & ((mode_pin & ~mode_seen) | start_request);

  // MARCH C- ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign op_write     = (element == 3'd0) | second;
  assign read_pattern = (element == 3'd2) | (element == 3'd4);
  assign op_pattern   = second ? ~read_pattern : read_pattern;
  assign last_op      = (count == 8'hFF) & ((element == 3'd0) | (element == 3'd5) | second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_pin   <= 1'b0;
      mode_seen  <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      element    <= '0;
      count      <= '0;
      second     <= 1'b0;
      draining   <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      mode_pin   <= mbist_mode;
      mode_seen  <= mode_pin;
      bist_clear <= start;
      bist_valid <= 1'b0;

      if (start) begin
        running  <= 1'b1;
        done     <= 1'b0;
        fail     <= 1'b0;
        element  <= '0;
        count    <= '0;
        second   <= 1'b0;
        draining <= 1'b0;
      end else if (running && draining) begin
        count <= count + 8'd1;
        if (count == DRAIN_CYCLES) begin
          running <= 1'b0;
          done    <= 1'b1;
          fail    <= (|slice_fail_held) | (|bank_fail);
        end
      end else if (running) begin
        bist_valid <= 1'b1;
        if (last_op) begin
          draining <= element == 3'd5;
          element  <= element + 3'd1;
          count    <= '0;
          second   <= 1'b0;
        end else if ((element == 3'd0) || (element == 3'd5) || second) begin
          count  <= count + 8'd1;
          second <= 1'b0;
        end else begin
          second <= 1'b1;
        end
      end
    end

    bist_write   <= op_write;
    bist_pattern <= op_pattern;
    bist_addr    <= descending ? ~count : count;
  end

  assign bist_mode = running;

  // SLICE RESULTS
  always_ff @(posedge clk) begin
    slice_fail_held <= slice_fail;
  end

endmodule
