// Request register at the spine port. A wave is accepted only into an empty register,
// is checked against the dirty-region tracker in its first cycle there, and then counts
// its remaining tracker swaps until the scheduler takes it into the pixel queue.
module hlu_slice_wave_port (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       port_enable,

  input  logic       wave_valid,
  output logic       wave_ready,
  input  logic [1:0] wave_x,
  input  logic [2:0] wave_y,
  input  logic [7:0] wave_tag,

  input  logic       hold,
  input  logic [1:0] required_wait,
  input  logic       swap,
  input  logic       request_take,

  output logic       request_valid,
  output logic [1:0] request_wait,
  output logic [1:0] request_x,
  output logic [2:0] request_y,
  output logic [7:0] request_tag
);

  import hlu_slice_pkg::*;

  logic       request_fresh;
  logic       accept;
  logic       request_valid_next;
  logic [1:0] wait_count;

  assign accept = wave_valid & wave_ready;
  assign request_valid_next = accept | (request_valid & ~request_take);

  // swaps still owed, counting this edge's swap
  assign request_wait = after_swap(request_fresh ? required_wait : wait_count, swap);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_fresh <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      request_valid <= request_valid_next;
      request_fresh <= accept;
      wait_count <= request_wait;
    end
  end

  always_ff @(posedge clk) begin
    wave_ready <= port_enable & ~hold & ~request_valid_next;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_x <= wave_x;
      request_y <= wave_y;
      request_tag <= wave_tag;
    end
  end

endmodule
