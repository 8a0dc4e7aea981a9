// Wave distributor credits. Each slice has a counter that starts at the depth
// of the wave queue at its end of the spine, loses one for every wave sent
// there and gains one for every credit that comes back, so a wave is only
// sent when its queue is sure to have room.
module hlu_top_distributor #(
  parameter int                     SLICES = 8,
  parameter logic [SLICES*5-1:0]    QUEUE_DEPTHS = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wave_send,
  input  logic [2:0]        wave_slice,
  input  logic [SLICES-1:0] credit_return,
  output logic [SLICES-1:0] has_credit,
  output logic              credits_home
);

  logic [SLICES-1:0] full_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_credit
    localparam logic [4:0] DEPTH = QUEUE_DEPTHS[5*slice +: 5];

    logic       sent;
    logic [4:0] count;
    logic [4:0] count_next;
    logic       nonzero;

    assign sent = wave_send & wave_slice == 3'(slice);
    assign count_next = count - 5'(sent) + 5'(credit_return[slice]);
    assign full_next[slice] = count_next == DEPTH;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= DEPTH;
        nonzero <= 1'b1;
      end else begin
        count <= count_next;
        nonzero <= count_next != 5'd0;
      end
    end

    assign has_credit[slice] = nonzero;
  end

  // every credit back: every queue empty and nothing on the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_home <= 1'b1;
    end else begin
      credits_home <= &full_next;
    end
  end

endmodule
