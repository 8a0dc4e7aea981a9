// MBIST controller. A launch stops the waves, waits until every credit is
// back so that every accepted wave has reached its slice, and then until each
// slice has delivered every window it took, since a core may take its beats
// only after a write and the hold closes the write ports. It then raises hold
// and waits for all slices to report idle. It clears the results, broadcasts
// March C- at one operation a cycle, lets the compares settle, and reads the
// 64 bank results back in macro order over the return spine, never asking for
// more than the response queue can hold. Hold falls when the last result
// packet leaves the port.
module hlu_top_mbist #(
  parameter int STAGES = 8,
  parameter int RESULT_DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // launch and status
  input  logic       launch,
  output logic       running,
  output logic       finished,

  // handshakes
  input  logic       credits_home,
  input  logic       all_idle,
  input  logic       all_delivered,
  input  logic       result_loaded,
  input  logic       result_sent,

  // BIST command bus
  output logic       hold,
  output logic       clear,
  output logic       op_valid,
  output logic       op_write,
  output logic [6:0] op_address,
  output logic       op_data,
  output logic       readback_valid,
  output logic [2:0] readback_slice,
  output logic [2:0] readback_bank
);

  // A hold change needs STAGES + 1 cycles out, two in the slice and STAGES + 1
  // back before the idle flags can be trusted, so a stale idle from the last
  // test is never taken for a new one.
  localparam int HOLD_WAIT = 2 * STAGES + 8;

  // The slice reflects an operation in its result at most 7 cycles after
  // sampling it, and shows a result two cycles after the select; the
  // readback leaves no earlier than this many cycles after the last operation.
  localparam int DRAIN_WAIT = 8;

  // The delivered flags come back through the same stages as the credits, a
  // cycle behind them at most, so this wait keeps a flag from before the last
  // take out of the decision.
  localparam int DELIVER_WAIT = 2;

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    DELIVER,
    HOLD,
    MARCH,
    DRAIN,
    READBACK
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       deliver_done;
  logic       hold_done;
  logic       drain_done;

  logic [2:0] element;
  logic [6:0] address;
  logic       second;
  logic       single;
  logic       descending;
  logic       step_write;
  logic       step_data;
  logic       address_done;
  logic       march_done;
  logic       march_clk;

  logic [6:0] issue_count;
  logic [3:0] outstanding;
  logic       issue;
  logic       readback_done;

  // The last result is seen a cycle after its transfer, so the test counts as
  // over in that cycle already, as it did when the transfer itself ended it.
  assign running = state != IDLE & ~finished;
  assign hold = state == HOLD | state == MARCH | state == DRAIN | state == READBACK;

  assign deliver_done = wait_count >= 5'(DELIVER_WAIT) & all_delivered;
  assign hold_done = wait_count >= 5'(HOLD_WAIT) & all_idle;
  assign drain_done = wait_count >= 5'(DRAIN_WAIT);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign single = element == 3'd0 | element == 3'd5;
  assign descending = element == 3'd3 | element == 3'd4;
  assign step_write = element == 3'd0 | (~single & second);
  assign step_data = (element == 3'd1 | element == 3'd3) ? second : (element == 3'd2 | element == 3'd4) & ~second;
  assign address_done = single | second;
  assign march_done = element == 3'd5 & &address;

  // readback: slice-major, bank-minor, so the results come back in macro order
  assign issue = state == READBACK & ~issue_count[6] & outstanding != 4'(RESULT_DEPTH);
  assign readback_done = issue_count[6] & outstanding == 4'd0;
  assign finished = state == READBACK & readback_done & result_sent;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 5'd0;
      element <= 3'd0;
      address <= 7'd0;
      second <= 1'b0;
      issue_count <= 7'd0;
      outstanding <= 4'd0;
      clear <= 1'b0;
      op_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      clear <= state == HOLD & hold_done;
      op_valid <= state == MARCH;
      readback_valid <= issue;
      outstanding <= outstanding + 4'(issue) - 4'(result_loaded);
      if (state == DELIVER || state == HOLD || state == DRAIN) begin
        if (~&wait_count) begin
          wait_count <= wait_count + 5'd1;
        end
      end else begin
        wait_count <= 5'd0;
      end
      if (issue) begin
        issue_count <= issue_count + 7'd1;
      end
      case (state)
        IDLE: begin
          if (launch) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (credits_home) begin
            state <= DELIVER;
          end
        end
        DELIVER: begin
          if (deliver_done) begin
            state <= HOLD;
            wait_count <= 5'd0;
          end
        end
        HOLD: begin
          if (hold_done) begin
            state <= MARCH;
            element <= 3'd0;
            address <= 7'd0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          if (address_done) begin
            second <= 1'b0;
            address <= address + 7'd1;
            if (&address) begin
              element <= element + 3'd1;
            end
          end else begin
            second <= 1'b1;
          end
          if (march_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= READBACK;
            issue_count <= 7'd0;
          end
        end
        READBACK: begin
          if (finished) begin
            state <= launch ? FLUSH : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation fields
  hlu_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (state == MARCH),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    op_write <= step_write;
    op_address <= descending ? ~address : address;
    op_data <= step_data;
  end

  // readback fields
  always_ff @(posedge clk) begin
    if (issue) begin
      readback_slice <= issue_count[5:3];
      readback_bank <= issue_count[2:0];
    end
  end

endmodule
