// Address generator. It keeps the position of the current window's request stream and
// offers the next eight requests after those already in the pixel queue. From the
// request register it forms the first LOOKAHEAD requests of the next window, so that
// the pixel queue can switch windows without a gap.
module hlu_slice_addr_gen
  import hlu_slice_pkg::*;
#(
  parameter int LOOKAHEAD = 8
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic [1:0] request_x,
  input  logic [2:0] request_y,
  input  logic [7:0] request_tag,
  input  logic       request_take,
  input  logic [3:0] issue_count,

  output pixel_request_t [LOOKAHEAD-1:0] first_request,
  output pixel_request_t [LANES-1:0]     stream_request,
  output logic [LANES-1:0] stream_valid,
  output logic [7:0]       window_tag
);

  logic [1:0] window_x;
  logic [2:0] window_y;
  logic [5:0] position;
  logic [5:0] advanced [LANES + 1];

  // next window, positions 0 to LOOKAHEAD-1
  always_comb begin
    for (int slot = 0; slot < LOOKAHEAD; slot++) begin
      first_request[slot] = emitted_pixel(request_x, request_y, 6'(slot));
    end
  end

  // current window, the eight positions after the pixel queue
  always_comb begin
    for (int offset = 0; offset < LANES; offset++) begin
      stream_request[offset] = emitted_pixel(window_x, window_y, position + 6'(offset));
      stream_valid[offset] = ({1'b0, position} + 7'(offset)) < 7'(WINDOW_REQUESTS);
    end
  end

  // next position for every issue count, ready before the count is known
  always_comb begin
    for (int count = 0; count <= LANES; count++) begin
      advanced[count] = 6'(WINDOW_REQUESTS);
      if ({1'b0, position} + 7'(count) < 7'(WINDOW_REQUESTS)) begin
        advanced[count] = position + 6'(count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= 6'(WINDOW_REQUESTS);
    end else if (request_take) begin
      position <= 6'(LOOKAHEAD);
    end else begin
      position <= advanced[issue_count];
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      window_x <= request_x;
      window_y <= request_y;
      window_tag <= request_tag;
    end
  end

endmodule
