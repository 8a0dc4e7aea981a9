// Output register of the halo port and its skid buffer. The scheduler issues only while
// the skid buffer is empty, and the read-data and SRAM stages stop two cycles after it,
// when no further read can reach the SRAMs; the three beats still in flight at that
// point fit in the three skid entries. core_halo_ready acts only on the output
// register's clock-gate enables, through one gate, and on the few control flops here.
module hlu_slice_halo_out
  import hlu_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_enable,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic                next_data_valid,
  input  logic [LANES*64-1:0] beat_data,
  input  logic [LANES-1:0]    beat_lane_valid,
  input  logic [LANES*6-1:0]  beat_lane_index,
  input  logic [7:0]          beat_tag,
  input  logic                beat_last,

  output logic                core_halo_valid,
  input  logic                core_halo_ready,
  output logic [LANES*64-1:0] core_halo_data,
  output logic [LANES-1:0]    core_halo_lane_valid,
  output logic [LANES*6-1:0]  core_halo_lane_index,
  output logic [7:0]          core_halo_tag,
  output logic                core_halo_last,

  output logic                issue_gate,
  output logic                advance,
  output logic                empty
);

  localparam int SKID_DEPTH = 3;
  localparam int BEAT_WIDTH = LANES * 64 + LANES + LANES * 6 + 8 + 1;

  logic [BEAT_WIDTH-1:0] beat;
  logic [BEAT_WIDTH-1:0] skid [SKID_DEPTH];
  logic [BEAT_WIDTH-1:0] skid_head;
  logic [BEAT_WIDTH-1:0] output_next;
  logic [SKID_DEPTH-1:0] head;
  logic [SKID_DEPTH-1:0] tail;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  skid_used;
  logic                  output_free;
  logic                  output_load;
  logic                  output_valid_next;
  logic                  pending_next;
  logic                  load_when_empty;
  logic                  load_when_ready;
  logic                  push;
  logic                  pop;
  logic                  gate_delay;
  logic                  tag_clock;
  logic [SKID_DEPTH-1:0] skid_clock;

  assign beat = {beat_last, beat_tag, beat_lane_index, beat_lane_valid, beat_data};

  // handshake
  assign skid_used = count != 2'd0;
  assign output_free = ~core_halo_valid | core_halo_ready;
  assign output_load = load_when_empty | (core_halo_ready & load_when_ready);
  assign pop = output_free & skid_used;
  assign push = beat_valid & (skid_used | ~output_free);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign output_valid_next = port_enable & (~output_free | skid_used | beat_valid);

  // load terms of the output register, one cycle ahead
  // output_load is (skid_used | beat_valid) & output_free. core_halo_ready comes late from
  // the core and the output gates are clocked early, so both terms without core_halo_ready
  // are registered from their next-cycle values and the port enters only the last gate.
  assign pending_next = (count_next != 2'd0) | (next_data_valid & gate_delay);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      head <= 3'b001;
      tail <= 3'b001;
      issue_gate <= 1'b1;
      gate_delay <= 1'b1;
      advance <= 1'b1;
      load_when_empty <= 1'b0;
      load_when_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        head <= {head[1:0], head[2]};
      end
      if (push) begin
        tail <= {tail[1:0], tail[2]};
      end
      issue_gate <= count_next == 2'd0;
      gate_delay <= issue_gate;
      advance <= gate_delay;
      load_when_empty <= pending_next & ~output_valid_next;
      load_when_ready <= pending_next;
    end
  end

  // skid entries
  // The entry at the tail takes every beat, pushed or not, so that core_halo_ready stays off
  // these enables. A beat that goes straight to the output leaves the tail where it is, and
  // the entry is written again.
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : gen_skid
    hlu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (beat_valid & tail[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[entry])
    );

    logic [BEAT_WIDTH-1:0] entry_beat;

    always_ff @(posedge skid_clock[entry]) begin
      entry_beat <= beat;
    end

    assign skid[entry] = entry_beat;
  end

  always_comb begin
    skid_head = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      skid_head = skid_head | ({BEAT_WIDTH{head[entry]}} & skid[entry]);
    end
    output_next = skid_used ? skid_head : beat;
  end

  // output register
  // One clock gate for each lane and one for the tag. Behind a single gate for all 568 flops
  // the tree put the gate some 200 ps ahead of the port registers, and core_halo_ready,
  // which arrives late from the core, could not reach its enable in time.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic lane_clock;

    hlu_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      core_halo_data[lane*64 +: 64] <= output_next[lane*64 +: 64];
      core_halo_lane_index[lane*6 +: 6] <= output_next[LANES*65 + lane*6 +: 6];
    end
  end

  hlu_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    core_halo_tag <= output_next[BEAT_WIDTH-2 -: 8];
  end

  // lane valid and last are reset with the valid, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_halo_lane_valid <= '0;
      core_halo_last <= 1'b0;
    end else if (output_load) begin
      core_halo_lane_valid <= output_next[LANES*64 +: LANES];
      core_halo_last <= output_next[BEAT_WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    core_halo_valid <= output_valid_next;
  end

  assign empty = ~core_halo_valid & ~skid_used;

endmodule
