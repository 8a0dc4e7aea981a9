// Dirty-region tracker. Two phase maps of the 64 regions each count the writes marked
// in them and not yet landed. Writes mark the open phase; whenever the closed phase has
// no write in flight its map is cleared and the phases swap. A new load must wait for
// two swaps if its window touches the open map, or the write in the port register that
// is being marked at this edge, and for one swap if it touches only the closed map.
module hlu_slice_tracker
  import hlu_slice_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       mark_valid,
  input  logic [5:0] mark_region,
  input  logic       land_valid,
  input  logic       land_phase,
  input  logic       clear,

  input  logic [1:0] request_x,
  input  logic [2:0] request_y,

  output logic       open_phase,
  output logic       swap,
  output logic [1:0] required_wait
);

  logic [REGIONS-1:0] phase_map [2];
  logic [1:0]         phase_count [2];
  logic [REGIONS-1:0] window;
  logic               closed_phase;

  assign closed_phase = ~open_phase;
  assign swap = phase_count[closed_phase] == 2'd0;

  // region check of a fresh load
  always_comb begin
    window = window_regions(request_x, request_y);
    required_wait = 2'd0;
    if (|(window & phase_map[closed_phase])) begin
      required_wait = 2'd1;
    end
    if ((mark_valid & window[mark_region]) | (|(window & phase_map[open_phase]))) begin
      required_wait = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      open_phase <= 1'b0;
      phase_map[0] <= '0;
      phase_map[1] <= '0;
    end else begin
      for (int phase = 0; phase < 2; phase++) begin
        if (swap && closed_phase == 1'(phase)) begin
          phase_map[phase] <= '0;
        end else if (mark_valid && open_phase == 1'(phase)) begin
          phase_map[phase][mark_region] <= 1'b1;
        end
      end
      if (swap) begin
        open_phase <= closed_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_count[0] <= 2'd0;
      phase_count[1] <= 2'd0;
    end else begin
      for (int phase = 0; phase < 2; phase++) begin
        phase_count[phase] <= phase_count[phase]
                            + {1'b0, mark_valid & (open_phase == 1'(phase))}
                            - {1'b0, land_valid & (land_phase == 1'(phase))};
      end
    end
  end

endmodule
