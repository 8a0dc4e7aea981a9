// Read crossbar and the lane descriptors that travel beside the bank access. A beat's
// descriptor waits in the SRAM stage while its read data is held at the SRAM outputs,
// and both move into the read-data stage together; each lane then selects one bank's
// read data, and an unused lane carries zeros.
module hlu_slice_crossbar
  import hlu_slice_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             beat_valid,
  input  logic [7:0]       beat_tag,
  input  logic             beat_last,
  input  logic [LANES-1:0] lane_valid,
  input  logic [2:0]       lane_bank [LANES],
  input  logic [2:0]       lane_row [LANES],
  input  logic [3:0]       lane_column [LANES],

  input  logic [63:0]      read_data [BANKS],

  output logic                     out_valid,
  output logic                     next_data_valid,
  output logic [LANES*64-1:0]      out_data,
  output logic [LANES-1:0]         out_lane_valid,
  output logic [LANES*6-1:0]       out_lane_index,
  output logic [7:0]               out_tag,
  output logic                     out_last,

  output logic             empty
);

  // SRAM stage
  logic             sram_valid;
  logic [7:0]       sram_tag;
  logic             sram_last;
  logic [LANES-1:0] sram_lane_valid;
  logic [2:0]       sram_lane_bank [LANES];
  logic [2:0]       sram_lane_row [LANES];
  logic [3:0]       sram_lane_column [LANES];
  logic             sram_clock;

  // read-data stage
  logic             data_valid;
  logic [7:0]       data_tag;
  logic             data_last;
  logic [LANES-1:0] data_lane_valid;
  logic [2:0]       data_lane_bank [LANES];
  logic [5:0]       data_lane_index [LANES];
  logic             data_clock;
  logic             data_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sram_valid <= beat_valid | (sram_valid & ~advance);
      if (advance) begin
        data_valid <= sram_valid;
      end
    end
  end

  hlu_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (sram_clock)
  );

  always_ff @(posedge sram_clock) begin
    sram_tag <= beat_tag;
    sram_last <= beat_last;
    sram_lane_valid <= lane_valid;
    for (int k = 0; k < LANES; k++) begin
      sram_lane_bank[k] <= lane_bank[k];
      sram_lane_row[k] <= lane_row[k];
      sram_lane_column[k] <= lane_column[k];
    end
  end

  assign data_enable = advance & sram_valid;

  hlu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // window index 10 * row + column, zero in an unused lane
  always_ff @(posedge data_clock) begin
    data_tag <= sram_tag;
    data_last <= sram_last;
    data_lane_valid <= sram_lane_valid;
    for (int k = 0; k < LANES; k++) begin
      data_lane_bank[k] <= sram_lane_bank[k];
      data_lane_index[k] <= {sram_lane_row[k], 3'b000} + {2'b00, sram_lane_row[k], 1'b0} + {2'b00, sram_lane_column[k]};
    end
  end

  // crossbar
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      out_data[64*k +: 64] = data_lane_valid[k] ? read_data[data_lane_bank[k]] : 64'd0;
      out_lane_index[6*k +: 6] = data_lane_index[k];
    end
  end

  assign out_valid = data_valid & advance;
  assign next_data_valid = advance ? sram_valid : data_valid;
  assign out_lane_valid = data_lane_valid;
  assign out_tag = data_tag;
  assign out_last = data_last;
  assign empty = ~sram_valid & ~data_valid;

endmodule
