// Top of the halo load unit: the dispatch decoder, configuration registers,
// response channel, wave credits and MBIST controller at the west end, and a
// spine along the south edge with one register stage, one wave queue and one
// slice at each of the eight positions. Slice n is reached through n + 1
// spine stages, and its credits, idle flag and MBIST results come back
// through n + 1 stages.
module hlu_top (
  input  logic         clk,
  input  logic         rst_n,

  // dispatch link
  input  logic         disp_req_valid,
  output logic         disp_req_ready,
  input  logic [63:0]  disp_req_data,
  output logic         disp_rsp_valid,
  input  logic         disp_rsp_ready,
  output logic [63:0]  disp_rsp_data,

  // core link 0
  output logic         core0_halo_valid,
  input  logic         core0_halo_ready,
  output logic [511:0] core0_halo_data,
  output logic [7:0]   core0_halo_lane_valid,
  output logic [47:0]  core0_halo_lane_index,
  output logic [7:0]   core0_halo_tag,
  output logic         core0_halo_last,
  input  logic         core0_wr_valid,
  output logic         core0_wr_ready,
  input  logic [6:0]   core0_wr_quad,
  input  logic [7:0]   core0_wr_mask,
  input  logic [511:0] core0_wr_data,

  // core link 1
  output logic         core1_halo_valid,
  input  logic         core1_halo_ready,
  output logic [511:0] core1_halo_data,
  output logic [7:0]   core1_halo_lane_valid,
  output logic [47:0]  core1_halo_lane_index,
  output logic [7:0]   core1_halo_tag,
  output logic         core1_halo_last,
  input  logic         core1_wr_valid,
  output logic         core1_wr_ready,
  input  logic [6:0]   core1_wr_quad,
  input  logic [7:0]   core1_wr_mask,
  input  logic [511:0] core1_wr_data,

  // core link 2
  output logic         core2_halo_valid,
  input  logic         core2_halo_ready,
  output logic [511:0] core2_halo_data,
  output logic [7:0]   core2_halo_lane_valid,
  output logic [47:0]  core2_halo_lane_index,
  output logic [7:0]   core2_halo_tag,
  output logic         core2_halo_last,
  input  logic         core2_wr_valid,
  output logic         core2_wr_ready,
  input  logic [6:0]   core2_wr_quad,
  input  logic [7:0]   core2_wr_mask,
  input  logic [511:0] core2_wr_data,

  // core link 3
  output logic         core3_halo_valid,
  input  logic         core3_halo_ready,
  output logic [511:0] core3_halo_data,
  output logic [7:0]   core3_halo_lane_valid,
  output logic [47:0]  core3_halo_lane_index,
  output logic [7:0]   core3_halo_tag,
  output logic         core3_halo_last,
  input  logic         core3_wr_valid,
  output logic         core3_wr_ready,
  input  logic [6:0]   core3_wr_quad,
  input  logic [7:0]   core3_wr_mask,
  input  logic [511:0] core3_wr_data,

  // core link 4
  output logic         core4_halo_valid,
  input  logic         core4_halo_ready,
  output logic [511:0] core4_halo_data,
  output logic [7:0]   core4_halo_lane_valid,
  output logic [47:0]  core4_halo_lane_index,
  output logic [7:0]   core4_halo_tag,
  output logic         core4_halo_last,
  input  logic         core4_wr_valid,
  output logic         core4_wr_ready,
  input  logic [6:0]   core4_wr_quad,
  input  logic [7:0]   core4_wr_mask,
  input  logic [511:0] core4_wr_data,

  // core link 5
  output logic         core5_halo_valid,
  input  logic         core5_halo_ready,
  output logic [511:0] core5_halo_data,
  output logic [7:0]   core5_halo_lane_valid,
  output logic [47:0]  core5_halo_lane_index,
  output logic [7:0]   core5_halo_tag,
  output logic         core5_halo_last,
  input  logic         core5_wr_valid,
  output logic         core5_wr_ready,
  input  logic [6:0]   core5_wr_quad,
  input  logic [7:0]   core5_wr_mask,
  input  logic [511:0] core5_wr_data,

  // core link 6
  output logic         core6_halo_valid,
  input  logic         core6_halo_ready,
  output logic [511:0] core6_halo_data,
  output logic [7:0]   core6_halo_lane_valid,
  output logic [47:0]  core6_halo_lane_index,
  output logic [7:0]   core6_halo_tag,
  output logic         core6_halo_last,
  input  logic         core6_wr_valid,
  output logic         core6_wr_ready,
  input  logic [6:0]   core6_wr_quad,
  input  logic [7:0]   core6_wr_mask,
  input  logic [511:0] core6_wr_data,

  // core link 7
  output logic         core7_halo_valid,
  input  logic         core7_halo_ready,
  output logic [511:0] core7_halo_data,
  output logic [7:0]   core7_halo_lane_valid,
  output logic [47:0]  core7_halo_lane_index,
  output logic [7:0]   core7_halo_tag,
  output logic         core7_halo_last,
  input  logic         core7_wr_valid,
  output logic         core7_wr_ready,
  input  logic [6:0]   core7_wr_quad,
  input  logic [7:0]   core7_wr_mask,
  input  logic [511:0] core7_wr_data,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [143:0] scan_out
);

  localparam int SLICES = 8;
  localparam int RESULT_DEPTH = 8;

  // Each queue is as deep as the credit round trip of its position: n + 1
  // stages out, the queue's output register, n + 1 stages back and the
  // credit counter, so a slice can take a wave every cycle.
  localparam logic [SLICES*5-1:0] QUEUE_DEPTHS = {5'd18, 5'd16, 5'd14, 5'd12, 5'd10, 5'd8, 5'd6, 5'd4};

  // resets
  logic              rst_n_west;
  logic              rst_n_logic;
  logic [SLICES-1:0] rst_n_spine;
  logic              ports_open;

  // decoder, registers and response channel
  logic              wave_send;
  logic [2:0]        wave_slice;
  logic [12:0]       wave_payload;
  logic [SLICES-1:0] has_credit;
  logic              credits_home;
  logic [7:0]        register_number;
  logic              register_write;
  logic              register_write_bit;
  logic              register_readable;
  logic              register_writable;
  logic [31:0]       register_read_data;
  logic              error_event;
  logic              response_space;
  logic              response_push;
  logic              response_is_error;
  logic [3:0]        response_kind;
  logic [31:0]       response_data;
  logic              result_loaded;
  logic              result_fail;
  logic [5:0]        result_macro;
  logic              result_sent;

  // MBIST controller
  logic              mbist_launch;
  logic              mbist_running;
  logic              mbist_finished;

  // outbound spine, index n enters stage n
  /* verilator lint_off UNUSEDSIGNAL */
  logic              spine_wave_valid [SLICES+1];
  logic [2:0]        spine_wave_slice [SLICES+1];
  logic [12:0]       spine_wave_payload [SLICES+1];
  logic              spine_readback_valid [SLICES+1];
  logic [2:0]        spine_readback_slice [SLICES+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic              spine_hold [SLICES+1];
  logic              spine_clear [SLICES+1];
  logic              spine_valid [SLICES+1];
  logic              spine_write [SLICES+1];
  logic [6:0]        spine_address [SLICES+1];
  logic              spine_data [SLICES+1];
  logic [2:0]        spine_readback_bank [SLICES+1];

  // return spine, index n leaves stage n
  logic [SLICES-1:0] spine_credit [SLICES+1];
  logic              spine_idle [SLICES+1];
  logic              spine_delivered [SLICES+1];
  logic              spine_result_valid [SLICES+1];
  logic [15:0]       spine_result_word [SLICES+1];

  // slice ports
  logic              queue_valid [SLICES];
  logic [12:0]       queue_payload [SLICES];
  logic              queue_credit [SLICES];
  logic              wave_valid [SLICES];
  logic              wave_ready [SLICES];
  logic [1:0]        wave_x [SLICES];
  logic [2:0]        wave_y [SLICES];
  logic [7:0]        wave_tag [SLICES];
  logic              slice_idle [SLICES];
  logic              slice_fail [SLICES];
  logic [6:0]        slice_fail_address [SLICES];
  logic [7:0]        slice_fail_count [SLICES];
  logic              core_halo_valid [SLICES];
  logic              core_halo_ready [SLICES];
  logic [511:0]      core_halo_data [SLICES];
  logic [7:0]        core_halo_lane_valid [SLICES];
  logic [47:0]       core_halo_lane_index [SLICES];
  logic [7:0]        core_halo_tag [SLICES];
  logic              core_halo_last [SLICES];
  logic              core_wr_valid [SLICES];
  logic              core_wr_ready [SLICES];
  logic [6:0]        core_wr_quad [SLICES];
  logic [7:0]        core_wr_mask [SLICES];
  logic [511:0]      core_wr_data [SLICES];

  // reset pipeline
  hlu_top_reset #(
    .STAGES (SLICES)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_n_west  (rst_n_west),
    .rst_n_logic (rst_n_logic),
    .rst_n_spine (rst_n_spine),
    .ports_open  (ports_open)
  );

  // dispatch decoder
  hlu_top_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n_logic),
    .port_rst_n         (rst_n_west),
    .scan_en            (scan_en),
    .ports_open         (ports_open),
    .disp_req_valid     (disp_req_valid),
    .disp_req_ready     (disp_req_ready),
    .disp_req_data      (disp_req_data),
    .has_credit         (has_credit),
    .mbist_running      (mbist_running),
    .wave_send          (wave_send),
    .wave_slice         (wave_slice),
    .wave_payload       (wave_payload),
    .register_number    (register_number),
    .register_write     (register_write),
    .register_write_bit (register_write_bit),
    .register_readable  (register_readable),
    .register_writable  (register_writable),
    .register_read_data (register_read_data),
    .error_event        (error_event),
    .response_space     (response_space),
    .response_push      (response_push),
    .response_is_error  (response_is_error),
    .response_kind      (response_kind),
    .response_data      (response_data)
  );

  // configuration registers
  hlu_top_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n_logic),
    .scan_en            (scan_en),
    .register_number    (register_number),
    .register_write     (register_write),
    .register_write_bit (register_write_bit),
    .error_event        (error_event),
    .register_readable  (register_readable),
    .register_writable  (register_writable),
    .register_read_data (register_read_data),
    .mbist_launch       (mbist_launch),
    .mbist_running      (mbist_running),
    .mbist_finished     (mbist_finished),
    .result_loaded      (result_loaded),
    .result_fail        (result_fail),
    .result_macro       (result_macro)
  );

  // response channel
  hlu_top_response #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_response (
    .clk               (clk),
    .rst_n             (rst_n_logic),
    .port_rst_n        (rst_n_west),
    .scan_en           (scan_en),
    .response_push     (response_push),
    .response_is_error (response_is_error),
    .response_kind     (response_kind),
    .response_field    (register_number),
    .response_data     (response_data),
    .response_space    (response_space),
    .result_valid      (spine_result_valid[0]),
    .result_word       (spine_result_word[0]),
    .result_loaded     (result_loaded),
    .result_fail       (result_fail),
    .result_macro      (result_macro),
    .result_sent       (result_sent),
    .disp_rsp_valid    (disp_rsp_valid),
    .disp_rsp_ready    (disp_rsp_ready),
    .disp_rsp_data     (disp_rsp_data)
  );

  // wave credits
  hlu_top_distributor #(
    .SLICES       (SLICES),
    .QUEUE_DEPTHS (QUEUE_DEPTHS)
  ) u_distributor (
    .clk           (clk),
    .rst_n         (rst_n_logic),
    .wave_send     (wave_send),
    .wave_slice    (wave_slice),
    .credit_return (spine_credit[0]),
    .has_credit    (has_credit),
    .credits_home  (credits_home)
  );

  // MBIST controller
  hlu_top_mbist #(
    .STAGES       (SLICES),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (rst_n_logic),
    .scan_en        (scan_en),
    .launch         (mbist_launch),
    .running        (mbist_running),
    .finished       (mbist_finished),
    .credits_home   (credits_home),
    .all_idle       (spine_idle[0]),
    .all_delivered  (spine_delivered[0]),
    .result_loaded  (result_loaded),
    .result_sent    (result_sent),
    .hold           (spine_hold[0]),
    .clear          (spine_clear[0]),
    .op_valid       (spine_valid[0]),
    .op_write       (spine_write[0]),
    .op_address     (spine_address[0]),
    .op_data        (spine_data[0]),
    .readback_valid (spine_readback_valid[0]),
    .readback_slice (spine_readback_slice[0]),
    .readback_bank  (spine_readback_bank[0])
  );

  // entry of the wave bus
  assign spine_wave_valid[0] = wave_send;
  assign spine_wave_slice[0] = wave_slice;
  assign spine_wave_payload[0] = wave_payload;

  // far end of the return spine
  assign spine_credit[SLICES] = '0;
  assign spine_idle[SLICES] = 1'b1;
  assign spine_delivered[SLICES] = 1'b1;
  assign spine_result_valid[SLICES] = 1'b0;
  assign spine_result_word[SLICES] = 16'd0;

  // spine stage and wave queue at each slice position
  for (genvar n = 0; n < SLICES; n++) begin : gen_spine
    hlu_top_spine_stage #(
      .POSITION (n),
      .STAGES   (SLICES)
    ) u_stage (
      .clk               (clk),
      .rst_n             (rst_n_spine[n]),
      .scan_en           (scan_en),
      .wave_in_valid     (spine_wave_valid[n]),
      .wave_in_slice     (spine_wave_slice[n]),
      .wave_in_payload   (spine_wave_payload[n]),
      .wave_out_valid    (spine_wave_valid[n+1]),
      .wave_out_slice    (spine_wave_slice[n+1]),
      .wave_out_payload  (spine_wave_payload[n+1]),
      .queue_valid       (queue_valid[n]),
      .queue_payload     (queue_payload[n]),
      .bist_in_hold      (spine_hold[n]),
      .bist_in_clear     (spine_clear[n]),
      .bist_in_valid     (spine_valid[n]),
      .bist_in_write     (spine_write[n]),
      .bist_in_address   (spine_address[n]),
      .bist_in_data      (spine_data[n]),
      .readback_in_valid (spine_readback_valid[n]),
      .readback_in_slice (spine_readback_slice[n]),
      .readback_in_bank  (spine_readback_bank[n]),
      .bist_hold         (spine_hold[n+1]),
      .bist_clear        (spine_clear[n+1]),
      .bist_valid        (spine_valid[n+1]),
      .bist_write        (spine_write[n+1]),
      .bist_address      (spine_address[n+1]),
      .bist_data         (spine_data[n+1]),
      .readback_valid    (spine_readback_valid[n+1]),
      .readback_slice    (spine_readback_slice[n+1]),
      .readback_bank     (spine_readback_bank[n+1]),
      .credit_in         (spine_credit[n+1]),
      .idle_in           (spine_idle[n+1]),
      .delivered_in      (spine_delivered[n+1]),
      .result_in_valid   (spine_result_valid[n+1]),
      .result_in_word    (spine_result_word[n+1]),
      .queue_credit      (queue_credit[n]),
      .halo_last_taken   (core_halo_valid[n] & core_halo_ready[n] & core_halo_last[n]),
      .slice_idle        (slice_idle[n]),
      .slice_result      ({slice_fail[n], slice_fail_address[n], slice_fail_count[n]}),
      .credit_out        (spine_credit[n]),
      .idle_out          (spine_idle[n]),
      .delivered_out     (spine_delivered[n]),
      .result_out_valid  (spine_result_valid[n]),
      .result_out_word   (spine_result_word[n])
    );

    hlu_top_wave_queue #(
      .DEPTH (int'(QUEUE_DEPTHS[5*n +: 5]))
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n_spine[n]),
      .scan_en    (scan_en),
      .in_valid   (queue_valid[n]),
      .in_payload (queue_payload[n]),
      .wave_valid (wave_valid[n]),
      .wave_ready (wave_ready[n]),
      .wave_x     (wave_x[n]),
      .wave_y     (wave_y[n]),
      .wave_tag   (wave_tag[n]),
      .credit     (queue_credit[n])
    );
  end

  // slices, west to east
  for (genvar n = 0; n < SLICES; n++) begin : gen_slice
    hlu_slice u_slice (
      .clk                  (clk),
      .rst_n                (rst_n_spine[n]),
      .wave_valid           (wave_valid[n]),
      .wave_ready           (wave_ready[n]),
      .wave_x               (wave_x[n]),
      .wave_y               (wave_y[n]),
      .wave_tag             (wave_tag[n]),
      .core_halo_valid      (core_halo_valid[n]),
      .core_halo_ready      (core_halo_ready[n]),
      .core_halo_data       (core_halo_data[n]),
      .core_halo_lane_valid (core_halo_lane_valid[n]),
      .core_halo_lane_index (core_halo_lane_index[n]),
      .core_halo_tag        (core_halo_tag[n]),
      .core_halo_last       (core_halo_last[n]),
      .core_wr_valid        (core_wr_valid[n]),
      .core_wr_ready        (core_wr_ready[n]),
      .core_wr_quad         (core_wr_quad[n]),
      .core_wr_mask         (core_wr_mask[n]),
      .core_wr_data         (core_wr_data[n]),
      .bist_cmd_hold        (spine_hold[n+1]),
      .bist_cmd_clear       (spine_clear[n+1]),
      .bist_cmd_valid       (spine_valid[n+1]),
      .bist_cmd_write       (spine_write[n+1]),
      .bist_cmd_addr        (spine_address[n+1]),
      .bist_cmd_data        (spine_data[n+1]),
      .bist_cmd_select      (spine_readback_bank[n+1]),
      .bist_result_idle     (slice_idle[n]),
      .bist_result_fail     (slice_fail[n]),
      .bist_result_addr     (slice_fail_address[n]),
      .bist_result_count    (slice_fail_count[n]),
      .scan_en              (scan_en),
      .scan_in              (scan_in[16*n +: 16]),
      .scan_out             (scan_out[16*n +: 16])
    );
  end

  // the flow stitches the top's own chains
  assign scan_out[143:128] = 16'd0;

  // core link 0
  assign core0_halo_valid = core_halo_valid[0];
  assign core_halo_ready[0] = core0_halo_ready;
  assign core0_halo_data = core_halo_data[0];
  assign core0_halo_lane_valid = core_halo_lane_valid[0];
  assign core0_halo_lane_index = core_halo_lane_index[0];
  assign core0_halo_tag = core_halo_tag[0];
  assign core0_halo_last = core_halo_last[0];
  assign core_wr_valid[0] = core0_wr_valid;
  assign core0_wr_ready = core_wr_ready[0];
  assign core_wr_quad[0] = core0_wr_quad;
  assign core_wr_mask[0] = core0_wr_mask;
  assign core_wr_data[0] = core0_wr_data;

  // core link 1
  assign core1_halo_valid = core_halo_valid[1];
  assign core_halo_ready[1] = core1_halo_ready;
  assign core1_halo_data = core_halo_data[1];
  assign core1_halo_lane_valid = core_halo_lane_valid[1];
  assign core1_halo_lane_index = core_halo_lane_index[1];
  assign core1_halo_tag = core_halo_tag[1];
  assign core1_halo_last = core_halo_last[1];
  assign core_wr_valid[1] = core1_wr_valid;
  assign core1_wr_ready = core_wr_ready[1];
  assign core_wr_quad[1] = core1_wr_quad;
  assign core_wr_mask[1] = core1_wr_mask;
  assign core_wr_data[1] = core1_wr_data;

  // core link 2
  assign core2_halo_valid = core_halo_valid[2];
  assign core_halo_ready[2] = core2_halo_ready;
  assign core2_halo_data = core_halo_data[2];
  assign core2_halo_lane_valid = core_halo_lane_valid[2];
  assign core2_halo_lane_index = core_halo_lane_index[2];
  assign core2_halo_tag = core_halo_tag[2];
  assign core2_halo_last = core_halo_last[2];
  assign core_wr_valid[2] = core2_wr_valid;
  assign core2_wr_ready = core_wr_ready[2];
  assign core_wr_quad[2] = core2_wr_quad;
  assign core_wr_mask[2] = core2_wr_mask;
  assign core_wr_data[2] = core2_wr_data;

  // core link 3
  assign core3_halo_valid = core_halo_valid[3];
  assign core_halo_ready[3] = core3_halo_ready;
  assign core3_halo_data = core_halo_data[3];
  assign core3_halo_lane_valid = core_halo_lane_valid[3];
  assign core3_halo_lane_index = core_halo_lane_index[3];
  assign core3_halo_tag = core_halo_tag[3];
  assign core3_halo_last = core_halo_last[3];
  assign core_wr_valid[3] = core3_wr_valid;
  assign core3_wr_ready = core_wr_ready[3];
  assign core_wr_quad[3] = core3_wr_quad;
  assign core_wr_mask[3] = core3_wr_mask;
  assign core_wr_data[3] = core3_wr_data;

  // core link 4
  assign core4_halo_valid = core_halo_valid[4];
  assign core_halo_ready[4] = core4_halo_ready;
  assign core4_halo_data = core_halo_data[4];
  assign core4_halo_lane_valid = core_halo_lane_valid[4];
  assign core4_halo_lane_index = core_halo_lane_index[4];
  assign core4_halo_tag = core_halo_tag[4];
  assign core4_halo_last = core_halo_last[4];
  assign core_wr_valid[4] = core4_wr_valid;
  assign core4_wr_ready = core_wr_ready[4];
  assign core_wr_quad[4] = core4_wr_quad;
  assign core_wr_mask[4] = core4_wr_mask;
  assign core_wr_data[4] = core4_wr_data;

  // core link 5
  assign core5_halo_valid = core_halo_valid[5];
  assign core_halo_ready[5] = core5_halo_ready;
  assign core5_halo_data = core_halo_data[5];
  assign core5_halo_lane_valid = core_halo_lane_valid[5];
  assign core5_halo_lane_index = core_halo_lane_index[5];
  assign core5_halo_tag = core_halo_tag[5];
  assign core5_halo_last = core_halo_last[5];
  assign core_wr_valid[5] = core5_wr_valid;
  assign core5_wr_ready = core_wr_ready[5];
  assign core_wr_quad[5] = core5_wr_quad;
  assign core_wr_mask[5] = core5_wr_mask;
  assign core_wr_data[5] = core5_wr_data;

  // core link 6
  assign core6_halo_valid = core_halo_valid[6];
  assign core_halo_ready[6] = core6_halo_ready;
  assign core6_halo_data = core_halo_data[6];
  assign core6_halo_lane_valid = core_halo_lane_valid[6];
  assign core6_halo_lane_index = core_halo_lane_index[6];
  assign core6_halo_tag = core_halo_tag[6];
  assign core6_halo_last = core_halo_last[6];
  assign core_wr_valid[6] = core6_wr_valid;
  assign core6_wr_ready = core_wr_ready[6];
  assign core_wr_quad[6] = core6_wr_quad;
  assign core_wr_mask[6] = core6_wr_mask;
  assign core_wr_data[6] = core6_wr_data;

  // core link 7
  assign core7_halo_valid = core_halo_valid[7];
  assign core_halo_ready[7] = core7_halo_ready;
  assign core7_halo_data = core_halo_data[7];
  assign core7_halo_lane_valid = core_halo_lane_valid[7];
  assign core7_halo_lane_index = core_halo_lane_index[7];
  assign core7_halo_tag = core_halo_tag[7];
  assign core7_halo_last = core_halo_last[7];
  assign core_wr_valid[7] = core7_wr_valid;
  assign core7_wr_ready = core_wr_ready[7];
  assign core_wr_quad[7] = core7_wr_quad;
  assign core_wr_mask[7] = core7_wr_mask;
  assign core_wr_data[7] = core7_wr_data;

endmodule
