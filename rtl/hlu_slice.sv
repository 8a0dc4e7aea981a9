// Loader slice: keeps one core's 32x32-pixel tile in eight banks and returns the
// 10x6-pixel window around each wave, eight pixels a beat, while the core writes the
// tile. A wave goes from the request register into the pixel queue, the scheduler
// issues conflict-free beats, and each beat passes the bank input register, the SRAM,
// the read-data register and the crossbar into the output register.
module hlu_slice
  import hlu_slice_pkg::*;
#(
  parameter int LOOKAHEAD = 11  // 8 to 16, set by trial synthesis
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wave_valid,
  output logic         wave_ready,
  input  logic [1:0]   wave_x,
  input  logic [2:0]   wave_y,
  input  logic [7:0]   wave_tag,

  output logic         core_halo_valid,
  input  logic         core_halo_ready,
  output logic [511:0] core_halo_data,
  output logic [7:0]   core_halo_lane_valid,
  output logic [47:0]  core_halo_lane_index,
  output logic [7:0]   core_halo_tag,
  output logic         core_halo_last,

  input  logic         core_wr_valid,
  output logic         core_wr_ready,
  input  logic [6:0]   core_wr_quad,
  input  logic [7:0]   core_wr_mask,
  input  logic [511:0] core_wr_data,

  input  logic         bist_cmd_hold,
  input  logic         bist_cmd_clear,
  input  logic         bist_cmd_valid,
  input  logic         bist_cmd_write,
  input  logic [6:0]   bist_cmd_addr,
  input  logic         bist_cmd_data,
  input  logic [2:0]   bist_cmd_select,
  output logic         bist_result_idle,
  output logic         bist_result_fail,
  output logic [6:0]   bist_result_addr,
  output logic [7:0]   bist_result_count,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset
  logic reset_n;
  logic port_enable;

  // request register
  logic       request_valid;
  logic [1:0] request_wait;
  logic [1:0] request_x;
  logic [2:0] request_y;
  logic [7:0] request_tag;
  logic       request_take;

  // tracker
  logic       open_phase;
  logic       swap;
  logic [1:0] required_wait;
  logic       tracker_clear;

  // address generator and scheduler
  pixel_request_t [LOOKAHEAD-1:0] first_request;
  pixel_request_t [LANES-1:0]     stream_request;
  logic [LANES-1:0] stream_valid;
  logic [7:0]       window_tag;
  logic [3:0]       issue_count;
  logic             read_blocked;
  logic [BANKS-1:0] read_enable;
  logic [6:0]       read_word [BANKS];
  logic             scheduler_empty;

  // lane descriptors
  logic             beat_valid;
  logic [7:0]       beat_tag;
  logic             beat_last;
  logic [LANES-1:0] lane_valid;
  logic [2:0]       lane_bank [LANES];
  logic [2:0]       lane_row [LANES];
  logic [3:0]       lane_column [LANES];

  // write path
  logic [BANKS-1:0] write_busy;
  logic             mark_valid;
  logic [5:0]       mark_region;
  logic             land_valid;
  logic             land_phase;
  logic [BANKS-1:0] bank_write_enable;
  logic [6:0]       bank_write_word;
  logic [63:0]      bank_write_data [BANKS];
  logic             write_empty;

  // read data, crossbar and output
  logic [63:0]      read_data [BANKS];
  logic             advance;
  logic             issue_gate;
  logic             crossbar_valid;
  logic             crossbar_next_valid;
  logic [511:0]     crossbar_data;
  logic [7:0]       crossbar_lane_valid;
  logic [47:0]      crossbar_lane_index;
  logic [7:0]       crossbar_tag;
  logic             crossbar_last;
  logic             crossbar_empty;
  logic             output_empty;

  // MBIST
  logic             hold_next;
  logic             drained;
  logic             test_valid;
  logic             test_write;
  logic [6:0]       test_address;
  logic             test_data;
  logic             compare_valid;
  logic             compare_data;
  logic [6:0]       update_address;
  logic             result_clear;
  logic             bank_fail [BANKS];
  logic [6:0]       bank_address [BANKS];
  logic [7:0]       bank_count [BANKS];

  hlu_slice_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .port_enable (port_enable)
  );

  hlu_slice_wave_port u_wave_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable),
    .wave_valid    (wave_valid),
    .wave_ready    (wave_ready),
    .wave_x        (wave_x),
    .wave_y        (wave_y),
    .wave_tag      (wave_tag),
    .hold          (hold_next),
    .required_wait (required_wait),
    .swap          (swap),
    .request_take  (request_take),
    .request_valid (request_valid),
    .request_wait  (request_wait),
    .request_x     (request_x),
    .request_y     (request_y),
    .request_tag   (request_tag)
  );

  hlu_slice_tracker u_tracker (
    .clk           (clk),
    .reset_n       (reset_n),
    .mark_valid    (mark_valid),
    .mark_region   (mark_region),
    .land_valid    (land_valid),
    .land_phase    (land_phase),
    .clear         (tracker_clear),
    .request_x     (request_x),
    .request_y     (request_y),
    .open_phase    (open_phase),
    .swap          (swap),
    .required_wait (required_wait)
  );

  hlu_slice_addr_gen #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_addr_gen (
    .clk            (clk),
    .reset_n        (reset_n),
    .request_x      (request_x),
    .request_y      (request_y),
    .request_tag    (request_tag),
    .request_take   (request_take),
    .issue_count    (issue_count),
    .first_request  (first_request),
    .stream_request (stream_request),
    .stream_valid   (stream_valid),
    .window_tag     (window_tag)
  );

  hlu_slice_scheduler #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_scheduler (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_wait   (request_wait),
    .request_take   (request_take),
    .first_request  (first_request),
    .stream_request (stream_request),
    .stream_valid   (stream_valid),
    .window_tag     (window_tag),
    .issue_count    (issue_count),
    .swap           (swap),
    .output_gate    (issue_gate),
    .write_busy     (write_busy),
    .read_blocked   (read_blocked),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_last      (beat_last),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .lane_column    (lane_column),
    .empty          (scheduler_empty)
  );

  hlu_slice_write_path u_write_path (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_enable       (port_enable),
    .scan_en           (scan_en),
    .core_wr_valid     (core_wr_valid),
    .core_wr_ready     (core_wr_ready),
    .core_wr_quad      (core_wr_quad),
    .core_wr_mask      (core_wr_mask),
    .core_wr_data      (core_wr_data),
    .hold              (hold_next),
    .read_blocked      (read_blocked),
    .open_phase        (open_phase),
    .write_busy        (write_busy),
    .mark_valid        (mark_valid),
    .mark_region       (mark_region),
    .land_valid        (land_valid),
    .land_phase        (land_phase),
    .bank_write_enable (bank_write_enable),
    .bank_write_word   (bank_write_word),
    .bank_write_data   (bank_write_data),
    .empty             (write_empty)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    hlu_slice_collar u_collar (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .read_enable    (read_enable[b]),
      .read_word      (read_word[b]),
      .write_enable   (bank_write_enable[b]),
      .write_word     (bank_write_word),
      .write_data     (bank_write_data[b]),
      .test_valid     (test_valid),
      .test_write     (test_write),
      .test_address   (test_address),
      .test_data      (test_data),
      .advance        (advance),
      .read_data      (read_data[b]),
      .compare_valid  (compare_valid),
      .compare_data   (compare_data),
      .update_address (update_address),
      .result_clear   (result_clear),
      .result_fail    (bank_fail[b]),
      .result_address (bank_address[b]),
      .result_count   (bank_count[b])
    );
  end

  hlu_slice_crossbar u_crossbar (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_last      (beat_last),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .lane_column    (lane_column),
    .read_data      (read_data),
    .out_valid      (crossbar_valid),
    .next_data_valid (crossbar_next_valid),
    .out_data       (crossbar_data),
    .out_lane_valid (crossbar_lane_valid),
    .out_lane_index (crossbar_lane_index),
    .out_tag        (crossbar_tag),
    .out_last       (crossbar_last),
    .empty          (crossbar_empty)
  );

  hlu_slice_halo_out u_halo_out (
    .clk                  (clk),
    .reset_n              (reset_n),
    .port_enable          (port_enable),
    .scan_en              (scan_en),
    .beat_valid           (crossbar_valid),
    .next_data_valid      (crossbar_next_valid),
    .beat_data            (crossbar_data),
    .beat_lane_valid      (crossbar_lane_valid),
    .beat_lane_index      (crossbar_lane_index),
    .beat_tag             (crossbar_tag),
    .beat_last            (crossbar_last),
    .core_halo_valid      (core_halo_valid),
    .core_halo_ready      (core_halo_ready),
    .core_halo_data       (core_halo_data),
    .core_halo_lane_valid (core_halo_lane_valid),
    .core_halo_lane_index (core_halo_lane_index),
    .core_halo_tag        (core_halo_tag),
    .core_halo_last       (core_halo_last),
    .issue_gate           (issue_gate),
    .advance              (advance),
    .empty                (output_empty)
  );

  assign drained = ~request_valid & scheduler_empty & write_empty & crossbar_empty & output_empty;

  hlu_slice_bist_if u_bist_if (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_enable       (port_enable),
    .bist_cmd_hold     (bist_cmd_hold),
    .bist_cmd_clear    (bist_cmd_clear),
    .bist_cmd_valid    (bist_cmd_valid),
    .bist_cmd_write    (bist_cmd_write),
    .bist_cmd_addr     (bist_cmd_addr),
    .bist_cmd_data     (bist_cmd_data),
    .bist_cmd_select   (bist_cmd_select),
    .bist_result_idle  (bist_result_idle),
    .bist_result_fail  (bist_result_fail),
    .bist_result_addr  (bist_result_addr),
    .bist_result_count (bist_result_count),
    .drained           (drained),
    .hold_next         (hold_next),
    .tracker_clear     (tracker_clear),
    .test_valid        (test_valid),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_data         (test_data),
    .compare_valid     (compare_valid),
    .compare_data      (compare_data),
    .update_address    (update_address),
    .result_clear      (result_clear),
    .bank_fail         (bank_fail),
    .bank_address      (bank_address),
    .bank_count        (bank_count)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
