// Reset pipeline of the slice. The control logic sees rst_n two cycles late; the
// handshake flops at the ports see it at once, so that they close as soon as rst_n
// falls and open only once the logic behind them has left reset.
module hlu_slice_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic port_enable
);

  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_n <= reset_stage;
  end

  assign port_enable = rst_n & reset_stage;

endmodule
