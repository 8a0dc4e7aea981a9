// Invariant of the pixel queue that makes the generator's flag redundant in the scheduler's
// finished condition. While the window is open and the generator has requests left, every
// slot holds a request, and with more slots than lanes some of them stay after each issue.
module scheduler_finished_check #(
  parameter int LOOKAHEAD = 8
) (
  input logic                 window_valid,
  input logic [LOOKAHEAD-1:0] slot_valid,
  input logic [LOOKAHEAD-1:0] kept,
  input logic [7:0]           stream_valid
);

  always_comb begin
    full_queue: assert (!(window_valid && stream_valid[0]) || &slot_valid);
    generator_empty: assert (!(window_valid && !(|kept)) || !stream_valid[0]);
  end

endmodule

bind hlu_slice_scheduler scheduler_finished_check #(.LOOKAHEAD(LOOKAHEAD)) u_finished_check (.*);
