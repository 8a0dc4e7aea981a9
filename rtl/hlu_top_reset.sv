// Reset pipeline. The port register samples rst_n, closes the dispatch ports
// and, through one more register, resets the logic at the west end, so that
// the ports are closed before that logic clears. One register at each slice
// position carries the reset east along the spine to that position's stage,
// wave queue and slice. A counter at the west end follows the reset down the
// spine and opens the dispatch ports once the last position is out of reset.
module hlu_top_reset #(
  parameter int STAGES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              rst_n_west,
  output logic              rst_n_logic,
  output logic [STAGES-1:0] rst_n_spine,
  output logic              ports_open
);

  // the last position leaves reset STAGES cycles after the west end
  localparam int OPEN_DELAY = STAGES + 1;
  localparam int COUNT_WIDTH = $clog2(OPEN_DELAY + 1);

  logic [COUNT_WIDTH-1:0] open_count;

  // port register
  always_ff @(posedge clk) begin
    rst_n_west <= rst_n;
  end

  // west-end logic, a cycle behind its ports
  always_ff @(posedge clk) begin
    rst_n_logic <= rst_n_west;
  end

  // one register per slice position
  always_ff @(posedge clk) begin
    rst_n_spine <= {rst_n_spine[STAGES-2:0], rst_n_west};
  end

  // port opening
  always_ff @(posedge clk) begin
    if (!rst_n_west) begin
      open_count <= '0;
      ports_open <= 1'b0;
    end else if (!ports_open) begin
      open_count <= open_count + 1'b1;
      ports_open <= open_count == COUNT_WIDTH'(OPEN_DELAY - 1);
    end
  end

endmodule
