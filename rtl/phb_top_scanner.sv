// Timeout scanner of one directory bank.
module phb_top_scanner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] timeout,
  input  logic [11:0] stamp,

  // BANK REQUEST
  output logic        request_valid,
  output logic        request_write,
  output logic        request_issue,
  output logic        request_hold,    // write the stamp 2,048 ticks back
  output logic [7:0]  request_row,
  output logic [19:0] request_entry,   // {action, epoch, flow, slice}
  output logic        request_urgent,
  input  logic        grant,
  input  logic        grant_open,      // the row was open when served

  // READ RESULT
  input  logic        read_done,
  input  logic [31:0] read_word,
  input  logic        read_ruled,

  // OPENS AND RULINGS IN THIS BANK
  input  logic        open_valid,
  input  logic [7:0]  open_row,
  input  logic        ruling_valid,
  input  logic [7:0]  ruling_row
);

  localparam int URGENT_WAIT = 48;

  typedef enum logic [1:0] {
    SCAN_READ,
    SCAN_WAIT,
    SCAN_WRITE
  } scan_state_t;

  scan_state_t state;
  logic [7:0]  row;
  logic        issue;
  logic        cancelled;
  logic        hold;
  logic        ruled_since_read;
  logic [19:0] entry;
  logic [5:0]  wait_count;
  logic        enabled;
  logic [11:0] age;
  logic        expired;
  logic        aged;

  assign enabled = timeout != 11'd0;

  // ENTRY AGE
  // The scanner also runs while TIMEOUT is 0, without issuing. It folds the ruled bits and
  // holds any context 2,048 ticks old or more at that age, so the 12-bit difference cannot
  // wrap while no timeout is set and any timeout set later sees the context as expired.
  assign age     = stamp - read_word[29:18];
  assign expired = enabled & (age > {1'b0, timeout});
  assign aged    = age[11];

  // REQUEST
  assign request_valid  = (state == SCAN_READ) | ((state == SCAN_WRITE) & ~cancelled & ~(issue & ~enabled));
  assign request_write  = state == SCAN_WRITE;
  assign request_issue  = issue;
  assign request_hold   = hold & ~ruled_since_read;
  assign request_row    = row;
  assign request_entry  = entry;
  assign request_urgent = wait_count >= 6'(URGENT_WAIT);

  // STEP THROUGH THE BANK
  // An open of the candidate row between the read and the write means the context was
  // closed and reopened, so its old word must not be written back. A verdict that rules
  // the row in that window turns a hold write into a plain restamp, because the write
  // clears the ruled bit and a held stamp would age the context from before the ruling.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= SCAN_READ;
      row              <= '0;
      issue            <= 1'b0;
      hold             <= 1'b0;
      cancelled        <= 1'b0;
      ruled_since_read <= 1'b0;
      wait_count       <= '0;
    end else begin
      if (request_valid && !grant) begin
        wait_count <= wait_count + {5'd0, ~request_urgent};
      end else begin
        wait_count <= '0;
      end

      if (open_valid && (open_row == row) && (state != SCAN_READ)) begin
        cancelled <= 1'b1;
      end
      if (ruling_valid && (ruling_row == row) && (state != SCAN_READ)) begin
        ruled_since_read <= 1'b1;
      end

      case (state)
        SCAN_READ: begin
          cancelled        <= 1'b0;
          ruled_since_read <= 1'b0;
          if (grant) begin
            if (grant_open) begin
              state <= SCAN_WAIT;
            end else begin
              row <= row + 8'd1;
            end
          end
        end

        SCAN_WAIT: begin
          if (read_done) begin
            issue <= ~read_ruled & expired;
            hold  <= ~read_ruled & ~expired;
            if (read_ruled || expired || aged) begin
              state <= SCAN_WRITE;
            end else begin
              state <= SCAN_READ;
              row   <= row + 8'd1;
            end
          end
        end

        // A timeout cleared while an issue waits drops the issue and leaves the entry.
        default: begin
          if (grant || cancelled || (issue && !enabled)) begin
            state <= SCAN_READ;
            row   <= row + 8'd1;
          end
        end
      endcase
    end

    if (read_done) begin
      entry <= {read_word[31:30], read_word[17:10], read_word[9:2], read_word[1:0]};
    end
  end

endmodule
