`timescale 1ns/1ps

// Self-checking testbench of the assembled top, written from the interface specification.
module hlu_top_tb;
  import hlu_tb_pkg::*;

  // Clock and edge count

  real    period_ns;
  logic   clk;
  longint edge_number;
  longint sampled_edge;
  event   sampled;

  initial begin
    real high_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    edge_number = 0;
  end

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // Ports

  logic         rst_n;
  logic         disp_req_valid;
  logic         disp_req_ready;
  logic [63:0]  disp_req_data;
  logic         disp_rsp_valid;
  logic         disp_rsp_ready;
  logic [63:0]  disp_rsp_data;
  logic         core_halo_valid [8];
  logic         core_halo_ready [8];
  logic [511:0] core_halo_data [8];
  logic [7:0]   core_halo_lane_valid [8];
  logic [47:0]  core_halo_lane_index [8];
  logic [7:0]   core_halo_tag [8];
  logic         core_halo_last [8];
  logic         core_wr_valid [8];
  logic         core_wr_ready [8];
  logic [6:0]   core_wr_quad [8];
  logic [7:0]   core_wr_mask [8];
  logic [511:0] core_wr_data [8];
  logic         scan_en;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  hlu_top dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .disp_req_valid           (disp_req_valid),
    .disp_req_ready           (disp_req_ready),
    .disp_req_data            (disp_req_data),
    .disp_rsp_valid           (disp_rsp_valid),
    .disp_rsp_ready           (disp_rsp_ready),
    .disp_rsp_data            (disp_rsp_data),
    .core0_halo_valid         (core_halo_valid[0]),
    .core0_halo_ready         (core_halo_ready[0]),
    .core0_halo_data          (core_halo_data[0]),
    .core0_halo_lane_valid    (core_halo_lane_valid[0]),
    .core0_halo_lane_index    (core_halo_lane_index[0]),
    .core0_halo_tag           (core_halo_tag[0]),
    .core0_halo_last          (core_halo_last[0]),
    .core0_wr_valid           (core_wr_valid[0]),
    .core0_wr_ready           (core_wr_ready[0]),
    .core0_wr_quad            (core_wr_quad[0]),
    .core0_wr_mask            (core_wr_mask[0]),
    .core0_wr_data            (core_wr_data[0]),
    .core1_halo_valid         (core_halo_valid[1]),
    .core1_halo_ready         (core_halo_ready[1]),
    .core1_halo_data          (core_halo_data[1]),
    .core1_halo_lane_valid    (core_halo_lane_valid[1]),
    .core1_halo_lane_index    (core_halo_lane_index[1]),
    .core1_halo_tag           (core_halo_tag[1]),
    .core1_halo_last          (core_halo_last[1]),
    .core1_wr_valid           (core_wr_valid[1]),
    .core1_wr_ready           (core_wr_ready[1]),
    .core1_wr_quad            (core_wr_quad[1]),
    .core1_wr_mask            (core_wr_mask[1]),
    .core1_wr_data            (core_wr_data[1]),
    .core2_halo_valid         (core_halo_valid[2]),
    .core2_halo_ready         (core_halo_ready[2]),
    .core2_halo_data          (core_halo_data[2]),
    .core2_halo_lane_valid    (core_halo_lane_valid[2]),
    .core2_halo_lane_index    (core_halo_lane_index[2]),
    .core2_halo_tag           (core_halo_tag[2]),
    .core2_halo_last          (core_halo_last[2]),
    .core2_wr_valid           (core_wr_valid[2]),
    .core2_wr_ready           (core_wr_ready[2]),
    .core2_wr_quad            (core_wr_quad[2]),
    .core2_wr_mask            (core_wr_mask[2]),
    .core2_wr_data            (core_wr_data[2]),
    .core3_halo_valid         (core_halo_valid[3]),
    .core3_halo_ready         (core_halo_ready[3]),
    .core3_halo_data          (core_halo_data[3]),
    .core3_halo_lane_valid    (core_halo_lane_valid[3]),
    .core3_halo_lane_index    (core_halo_lane_index[3]),
    .core3_halo_tag           (core_halo_tag[3]),
    .core3_halo_last          (core_halo_last[3]),
    .core3_wr_valid           (core_wr_valid[3]),
    .core3_wr_ready           (core_wr_ready[3]),
    .core3_wr_quad            (core_wr_quad[3]),
    .core3_wr_mask            (core_wr_mask[3]),
    .core3_wr_data            (core_wr_data[3]),
    .core4_halo_valid         (core_halo_valid[4]),
    .core4_halo_ready         (core_halo_ready[4]),
    .core4_halo_data          (core_halo_data[4]),
    .core4_halo_lane_valid    (core_halo_lane_valid[4]),
    .core4_halo_lane_index    (core_halo_lane_index[4]),
    .core4_halo_tag           (core_halo_tag[4]),
    .core4_halo_last          (core_halo_last[4]),
    .core4_wr_valid           (core_wr_valid[4]),
    .core4_wr_ready           (core_wr_ready[4]),
    .core4_wr_quad            (core_wr_quad[4]),
    .core4_wr_mask            (core_wr_mask[4]),
    .core4_wr_data            (core_wr_data[4]),
    .core5_halo_valid         (core_halo_valid[5]),
    .core5_halo_ready         (core_halo_ready[5]),
    .core5_halo_data          (core_halo_data[5]),
    .core5_halo_lane_valid    (core_halo_lane_valid[5]),
    .core5_halo_lane_index    (core_halo_lane_index[5]),
    .core5_halo_tag           (core_halo_tag[5]),
    .core5_halo_last          (core_halo_last[5]),
    .core5_wr_valid           (core_wr_valid[5]),
    .core5_wr_ready           (core_wr_ready[5]),
    .core5_wr_quad            (core_wr_quad[5]),
    .core5_wr_mask            (core_wr_mask[5]),
    .core5_wr_data            (core_wr_data[5]),
    .core6_halo_valid         (core_halo_valid[6]),
    .core6_halo_ready         (core_halo_ready[6]),
    .core6_halo_data          (core_halo_data[6]),
    .core6_halo_lane_valid    (core_halo_lane_valid[6]),
    .core6_halo_lane_index    (core_halo_lane_index[6]),
    .core6_halo_tag           (core_halo_tag[6]),
    .core6_halo_last          (core_halo_last[6]),
    .core6_wr_valid           (core_wr_valid[6]),
    .core6_wr_ready           (core_wr_ready[6]),
    .core6_wr_quad            (core_wr_quad[6]),
    .core6_wr_mask            (core_wr_mask[6]),
    .core6_wr_data            (core_wr_data[6]),
    .core7_halo_valid         (core_halo_valid[7]),
    .core7_halo_ready         (core_halo_ready[7]),
    .core7_halo_data          (core_halo_data[7]),
    .core7_halo_lane_valid    (core_halo_lane_valid[7]),
    .core7_halo_lane_index    (core_halo_lane_index[7]),
    .core7_halo_tag           (core_halo_tag[7]),
    .core7_halo_last          (core_halo_last[7]),
    .core7_wr_valid           (core_wr_valid[7]),
    .core7_wr_ready           (core_wr_ready[7]),
    .core7_wr_quad            (core_wr_quad[7]),
    .core7_wr_mask            (core_wr_mask[7]),
    .core7_wr_data            (core_wr_data[7]),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out)
  );

  // Bench state

  typedef struct {
    logic [63:0] data;
    int          gap;
  } packet_request_t;

  typedef struct {
    logic [63:0] value;
    logic [63:0] mask;
    longint      packet_edge;
  } response_expectation_t;

  halo_scoreboard        board [8];
  write_agent            writer [8];
  halo_agent             receiver [8];
  longint                write_last_accept_edge [8];

  packet_request_t       packet_queue [$];
  bit                    packet_offering;
  packet_request_t       packet_offer;
  longint                packet_offer_edge;
  int                    packet_gap_left;
  longint                packet_last_accept_edge;
  longint                packets_accepted;
  bit                    packet_held;
  longint                packet_held_edge;
  logic [63:0]           packet_held_data;

  response_expectation_t expected_responses [$];
  logic [63:0]           expected_results [$];
  int                    response_ready_percent;
  bit                    response_holding;
  logic [63:0]           response_held_data;
  longint                error_responses_received;
  longint                register_responses_received;
  longint                results_received;
  longint                response_transfer_edge;
  longint                response_gaps_checked;

  bit                    mbist_running;
  bit                    mbist_finished;
  bit                    mbist_failed;
  logic [63:0]           mbist_fail_map;
  logic [63:0]           mbist_next_fail_map;
  longint                mbist_launch_edge;
  longint                mbist_first_result_edge;
  longint                mbist_last_result_edge;
  longint                mbist_tests_finished;
  longint                packets_in_test_checked;
  int                    error_count_model;
  march_operation_t      march [$];
  int                    armed_plan;
  bit                    plan_faults_due;
  int                    drain_fault_tests;
  bit                    turn_recording;
  slice_replay           replay [8];

  int                    dependent_core;
  bit                    stale_tag_watch;

  longint                windows_before;
  longint                register_responses_before;
  longint                error_responses_before;
  longint                results_before;

  int                    reset_cycles_left;
  bit                    random_inputs;
  bit                    reset_seen;
  bit                    reset_low;
  longint                reset_first_low_edge;
  longint                reset_rise_edge;
  longint                resets_checked;
  longint                closed_cycles_checked;
  longint                reset_last_open_edge;

  longint                max_edges;
  string                 test_name;
  int                    seed;

  initial begin
    for (int core = 0; core < 8; core++) begin
      board[core] = new($sformatf("core%0d", core));
      board[core].latency_check = 0;
      replay[core] = new($sformatf("core%0d", core));
      writer[core] = new($sformatf("core%0d write", core));
      receiver[core] = new($sformatf("core%0d halo", core), board[core]);
      write_last_accept_edge[core] = -1;
    end
    packet_offering = 0;
    packet_offer = '{data: '0, gap: 0};
    packet_offer_edge = 0;
    packet_gap_left = 0;
    packet_last_accept_edge = -1;
    packets_accepted = 0;
    packet_held = 0;
    packet_held_edge = -1;
    packet_held_data = '0;
    response_ready_percent = 100;
    response_holding = 0;
    response_held_data = '0;
    error_responses_received = 0;
    register_responses_received = 0;
    results_received = 0;
    response_transfer_edge = -1;
    response_gaps_checked = 0;
    mbist_running = 0;
    mbist_finished = 0;
    mbist_failed = 0;
    mbist_fail_map = '0;
    mbist_next_fail_map = '0;
    mbist_launch_edge = -1;
    mbist_first_result_edge = -1;
    mbist_last_result_edge = -1;
    mbist_tests_finished = 0;
    packets_in_test_checked = 0;
    error_count_model = 0;
    armed_plan = -1;
    plan_faults_due = 0;
    drain_fault_tests = 0;
    turn_recording = 0;
    dependent_core = -1;
    stale_tag_watch = 0;
    windows_before = 0;
    register_responses_before = 0;
    error_responses_before = 0;
    results_before = 0;
    reset_cycles_left = 0;
    random_inputs = 0;
    reset_seen = 0;
    reset_low = 0;
    reset_first_low_edge = -1;
    reset_rise_edge = -1;
    resets_checked = 0;
    closed_cycles_checked = 0;
    reset_last_open_edge = -1;
    sampled_edge = 0;
    max_edges = 30000;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    march_c_minus(march);

    rst_n = 1'b1;
    disp_req_valid = 1'b0;
    disp_req_data = '0;
    disp_rsp_ready = 1'b1;
    for (int core = 0; core < 8; core++) begin
      core_halo_ready[core] = 1'b1;
      core_wr_valid[core] = 1'b0;
      core_wr_quad[core] = '0;
      core_wr_mask[core] = '0;
      core_wr_data[core] = '0;
    end
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Inputs change at the falling edge and transfers are judged a quarter period later

  initial begin
    #(0.001);
    forever begin
      @(negedge clk);
      drive_phase();
      #(period_ns / 8.0);
      probe_ready_independence();
      #(period_ns / 8.0);
      sample_phase();
      -> sampled;
    end
  end

  // Each ready is flipped and restored before the edge, and no valid may follow it
  task automatic probe_ready_independence();
    logic response_before;
    logic halo_before [8];
    response_before = disp_rsp_valid;
    disp_rsp_ready = ~disp_rsp_ready;
    for (int core = 0; core < 8; core++) begin
      halo_before[core] = core_halo_valid[core];
      core_halo_ready[core] = ~core_halo_ready[core];
    end
    #(period_ns / 32.0);
    if (reset_seen && rst_n === 1'b1) begin
      if (disp_rsp_valid !== response_before) begin
        report_error($sformatf("edge %0d: disp_rsp_valid follows disp_rsp_ready", edge_number + 1), "valid follows ready");
      end
      for (int core = 0; core < 8; core++) begin
        if (core_halo_valid[core] !== halo_before[core]) begin
          report_error($sformatf("edge %0d: core%0d_halo_valid follows its ready", edge_number + 1, core), "valid follows ready");
        end
      end
    end
    disp_rsp_ready = ~disp_rsp_ready;
    for (int core = 0; core < 8; core++) begin
      core_halo_ready[core] = ~core_halo_ready[core];
    end
    #(period_ns / 32.0);
  endtask

  task automatic drive_phase();
    longint next_edge;
    next_edge = edge_number + 1;
    scan_en = 1'b0;
    for (int word = 0; word < 5; word++) begin
      scan_in[32*word +: 32] = $urandom;
    end

    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    if (random_inputs) begin
      disp_req_valid = 1'($urandom);
      disp_req_data = {$urandom, $urandom};
      disp_rsp_ready = 1'($urandom);
      for (int core = 0; core < 8; core++) begin
        core_halo_ready[core] = 1'($urandom);
        core_wr_valid[core] = 1'($urandom);
        core_wr_quad[core] = 7'($urandom);
        core_wr_mask[core] = 8'($urandom);
        core_wr_data[core] = random_quad_data();
      end
      return;
    end

    // dispatch sender
    if (!packet_offering && packet_queue.size() > 0) begin
      if (packet_gap_left == 0 && packet_queue[0].gap > 0) begin
        packet_gap_left = packet_queue[0].gap;
        packet_queue[0].gap = 0;
      end
      if (packet_gap_left > 0) begin
        packet_gap_left--;
      end else begin
        packet_offer = packet_queue.pop_front();
        packet_offering = 1;
        packet_offer_edge = next_edge;
      end
    end
    disp_req_valid = packet_offering;
    disp_req_data = packet_offering ? packet_offer.data : {$urandom, $urandom};
    disp_rsp_ready = (response_ready_percent >= 100) ? 1'b1 : 1'($urandom_range(99) < response_ready_percent);

    // A dependent core takes no halo beat while one of its writes waits
    for (int core = 0; core < 8; core++) begin
      writer[core].drive(next_edge, core_wr_valid[core], core_wr_quad[core], core_wr_mask[core], core_wr_data[core]);
      core_halo_ready[core] = receiver[core].drive_ready();
      if (core == dependent_core && writer[core].offering) begin
        core_halo_ready[core] = 1'b0;
      end
    end
  endtask

  task automatic sample_phase();
    longint current;
    bit closed;
    current = edge_number + 1;
    sampled_edge = current;

    if (current > max_edges) begin
      report_error($sformatf("watchdog: test %s still running at edge %0d", test_name, current));
      finish_test();
    end

    // The dispatch ports close 2 edges after rst_n is first low and core link N after N + 3, as the reset travels the spine;
    // all stay closed up to the first edge with rst_n high.
    if (rst_n === 1'b0) begin
      if (!reset_low) begin
        reset_low = 1;
        reset_first_low_edge = current;
        for (int core = 0; core < 8; core++) begin
          board[core].drop_windows();
          board[core].forget_tile();
          receiver[core].forget();
        end
        expected_responses.delete();
        expected_results.delete();
        response_holding = 0;
        packet_held = 0;
        mbist_running = 0;
        mbist_finished = 0;
        mbist_failed = 0;
        mbist_fail_map = '0;
        mbist_first_result_edge = -1;
        error_count_model = 0;
        armed_plan = -1;
        plan_faults_due = 0;
        hlu_fault_pkg::clear_faults();
      end
      reset_seen = 1;
    end
    closed = 0;
    if (reset_low) begin
      closed = (current > reset_first_low_edge + 1);
      if (rst_n === 1'b1) begin
        reset_low = 0;
        reset_rise_edge = current;
        resets_checked++;
        if (reset_last_open_edge > reset_first_low_edge) begin
          $display("reset low from edge %0d: a port still open or a valid still raised %0d edges later", reset_first_low_edge,
                   reset_last_open_edge - reset_first_low_edge);
        end
        packet_offer_edge = current;
        for (int core = 0; core < 8; core++) begin
          writer[core].restart_wait(current);
        end
      end
    end

    if (!reset_seen) begin
      return;
    end

    watch_response_gap(current);

    if (closed) begin
      closed_cycles_checked++;
      if ((disp_req_valid === 1'b1 && disp_req_ready !== 1'b0) || disp_rsp_valid !== 1'b0) begin
        reset_last_open_edge = current;
      end
      for (int core = 0; core < 8; core++) begin
        if (current >= reset_first_low_edge + core + 3 &&
            ((core_wr_valid[core] === 1'b1 && core_wr_ready[core] !== 1'b0) || core_halo_valid[core] !== 1'b0)) begin
          reset_last_open_edge = current;
        end
      end
      if (disp_req_valid === 1'b1 && disp_req_ready !== 1'b0) begin
        report_error($sformatf("edge %0d: dispatch packet accepted in reset (rst_n low from edge %0d)", current, reset_first_low_edge), "transfer in reset");
      end
      if (disp_rsp_valid !== 1'b0) begin
        report_error($sformatf("edge %0d: response valid raised in reset (rst_n low from edge %0d)", current, reset_first_low_edge), "valid in reset");
      end
      for (int core = 0; core < 8; core++) begin
        if (current < reset_first_low_edge + core + 3) begin
          continue;
        end
        if (core_wr_valid[core] === 1'b1 && core_wr_ready[core] !== 1'b0) begin
          report_error($sformatf("edge %0d: core%0d write accepted in reset (rst_n low from edge %0d)", current, core,
                                 reset_first_low_edge), "transfer in reset");
        end
        if (core_halo_valid[core] !== 1'b0) begin
          report_error($sformatf("edge %0d: core%0d halo valid raised in reset (rst_n low from edge %0d)", current, core,
                                 reset_first_low_edge), "valid in reset");
        end
      end
      return;
    end
    if (rst_n !== 1'b1) begin
      return;
    end

    sample_response(current);

    // While one result is left, a packet is modeled at the next edge after that edge's response, because
    // it finds the test over if the last result is transferred there
    if (packet_held) begin
      packet_held = 0;
      packet_accepted(packet_held_edge, packet_held_data);
    end

    // The macro faults go in once every window accepted before the launch has been delivered, since
    // the model's faults act on functional reads too
    if (plan_faults_due && mbist_running && total_outstanding() == 0) begin
      add_plan(armed_plan);
      plan_faults_due = 0;
    end

    for (int core = 0; core < 8; core++) begin
      if (turn_recording) begin
        replay[core].record(core_wr_ready[core] === 1'b1, core_wr_valid[core] === 1'b1 && core_wr_ready[core] === 1'b1,
                            core_wr_mask[core], core_wr_quad[core]);
      end
      if (writer[core].sample(current, core_wr_ready[core])) begin
        write_last_accept_edge[core] = current;
        if (mbist_running && mbist_first_result_edge >= 0) begin
          report_error($sformatf("edge %0d: core%0d write accepted while MBIST results are sent (first at edge %0d)", current, core,
                                 mbist_first_result_edge));
        end
        board[core].write_accepted(current, core_wr_quad[core], core_wr_mask[core], core_wr_data[core]);
      end
    end

    if (packet_offering && disp_req_ready === 1'b1) begin
      watch_request_in_test(current, disp_req_data);
      packet_offering = 0;
      packet_last_accept_edge = current;
      packets_accepted++;
      if (mbist_running && expected_results.size() == 1) begin
        packet_held = 1;
        packet_held_edge = current;
        packet_held_data = disp_req_data;
      end else begin
        packet_accepted(current, disp_req_data);
      end
    end

    // Waves accepted before a reset carry tags 128 to 255 in the reset tests
    for (int core = 0; core < 8; core++) begin
      if (stale_tag_watch && core_halo_valid[core] === 1'b1 && core_halo_tag[core][7] === 1'b1) begin
        report_error($sformatf("edge %0d: core%0d halo beat with tag %h of a wave accepted before the reset at edge %0d", current, core,
                               core_halo_tag[core], reset_first_low_edge), "wave returned after reset");
      end
    end

    for (int core = 0; core < 8; core++) begin
      void'(receiver[core].sample(current, core_halo_valid[core], core_halo_ready[core], core_halo_data[core],
                                  core_halo_lane_valid[core], core_halo_lane_index[core], core_halo_tag[core],
                                  core_halo_last[core]));
      board[core].watch(current, core_halo_ready[core]);
    end
  endtask

  // Dispatch decoder reference

  function automatic void expect_error(longint current, logic [63:0] packet);
    response_expectation_t expectation;
    expectation.value = error_response(packet);
    expectation.mask = '1;
    expectation.packet_edge = current;
    expected_responses.push_back(expectation);
    if (error_count_model < 65535) begin
      error_count_model++;
    end
  endfunction

  function automatic void expect_register(longint current, int register_number, logic [31:0] value, logic [31:0] care);
    response_expectation_t expectation;
    expectation.value = register_data_response(register_number, value);
    expectation.mask = {32'hFFFFFFFF, care};
    expectation.packet_edge = current;
    expected_responses.push_back(expectation);
  endfunction

  function automatic void packet_accepted(longint current, logic [63:0] packet);
    int register_number;
    bit results_started;
    register_number = int'(packet[59:52]);
    results_started = mbist_running && mbist_first_result_edge >= 0;
    case (packet[63:60])
      4'd1: begin
        board[packet[59:57]].load_accepted(current, int'(packet[56:55]), int'(packet[54:52]), packet[51:44]);
      end
      4'd2: begin
        if (register_number == REGISTER_MBIST_CONTROL) begin
          if (packet[0] && !mbist_running) begin
            launch_mbist(current);
          end
        end else if (register_number == REGISTER_ERROR_COUNT) begin
          error_count_model = 0;
        end else begin
          expect_error(current, packet);
        end
      end
      4'd3: begin
        case (register_number)
          REGISTER_ID: expect_register(current, register_number, HLU_ID_VALUE, '1);
          REGISTER_MBIST_CONTROL: expect_register(current, register_number, {31'b0, mbist_running}, results_started ? 32'hFFFFFFFE : '1);
          REGISTER_MBIST_STATUS: expect_register(current, register_number, {29'b0, mbist_failed, mbist_finished, mbist_running},
                                                 mbist_running ? (results_started ? 32'hFFFFFFF8 : 32'hFFFFFFFB) : '1);
          REGISTER_MBIST_FAIL_LOW: expect_register(current, register_number, mbist_fail_map[31:0], mbist_running ? '0 : '1);
          REGISTER_MBIST_FAIL_HIGH: expect_register(current, register_number, mbist_fail_map[63:32], mbist_running ? '0 : '1);
          REGISTER_ERROR_COUNT: expect_register(current, register_number, 32'(error_count_model), '1);
          default: expect_error(current, packet);
        endcase
      end
      default: expect_error(current, packet);
    endcase
  endfunction

  function automatic void launch_mbist(longint current);
    bist_result_t result;
    mbist_running = 1;
    mbist_launch_edge = current;
    mbist_first_result_edge = -1;
    mbist_next_fail_map = '0;
    expected_results.delete();
    if (armed_plan >= 0) begin
      add_plan(armed_plan);
    end
    for (int macro = 0; macro < 64; macro++) begin
      result = march_expected(macro, march);
      if (armed_plan >= 0) begin
        check_plan(armed_plan, macro, result);
        check_drain_fault(armed_plan, macro, result);
      end
      expected_results.push_back(mbist_result_response(macro, result.fail, result.address, result.count));
      mbist_next_fail_map[macro] = result.fail;
    end
    hlu_fault_pkg::clear_faults();
    plan_faults_due = (armed_plan >= 0);
    for (int core = 0; core < 8; core++) begin
      writer[core].check_wait = 0;
    end
    $display("edge %0d: MBIST launched", current);
  endfunction

  function automatic void sample_response(longint current);
    if (response_holding) begin
      if (disp_rsp_valid !== 1'b1) begin
        report_error($sformatf("edge %0d: response valid dropped before its transfer", current));
      end else if (disp_rsp_data !== response_held_data) begin
        report_error($sformatf("edge %0d: response payload changed while held", current));
      end
    end
    response_holding = (disp_rsp_valid === 1'b1 && disp_rsp_ready !== 1'b1);
    response_held_data = disp_rsp_data;
    if ($isunknown(disp_rsp_valid)) begin
      report_error($sformatf("edge %0d: response valid unknown", current));
      return;
    end
    if (disp_rsp_valid !== 1'b1 || disp_rsp_ready !== 1'b1) begin
      return;
    end

    if (disp_rsp_data[63:60] == 4'd4) begin
      if (expected_results.size() == 0) begin
        report_error($sformatf("edge %0d: unexpected MBIST result %h", current, disp_rsp_data));
        return;
      end
      if (disp_rsp_data !== expected_results[0]) begin
        report_error($sformatf("edge %0d: MBIST result %h (macro %0d fail %0d address %0d count %0d), expected %h (macro %0d fail %0d address %0d count %0d)",
                               current, disp_rsp_data, disp_rsp_data[59:54], disp_rsp_data[53], disp_rsp_data[52:46],
                               disp_rsp_data[45:38], expected_results[0], expected_results[0][59:54], expected_results[0][53],
                               expected_results[0][52:46], expected_results[0][45:38]));
      end
      void'(expected_results.pop_front());
      results_received++;
      if (mbist_first_result_edge < 0) begin
        mbist_first_result_edge = current;
        for (int core = 0; core < 8; core++) begin
          if (board[core].outstanding() != 0) begin
            report_error($sformatf("edge %0d: MBIST results sent with %0d windows of core%0d not delivered", current,
                                   board[core].outstanding(), core));
          end
        end
      end
      if (expected_results.size() == 0) begin
        mbist_finished_at(current);
      end
      return;
    end

    if (expected_responses.size() == 0) begin
      report_error($sformatf("edge %0d: unexpected response %h", current, disp_rsp_data));
      return;
    end
    if ((disp_rsp_data & expected_responses[0].mask) !== (expected_responses[0].value & expected_responses[0].mask)) begin
      report_error($sformatf("edge %0d: response %h to the packet accepted at edge %0d, expected %h under mask %h", current,
                             disp_rsp_data, expected_responses[0].packet_edge, expected_responses[0].value,
                             expected_responses[0].mask));
    end
    void'(expected_responses.pop_front());
    if (disp_rsp_data[63:60] == 4'd15) begin
      error_responses_received++;
    end else begin
      register_responses_received++;
    end
  endfunction

  // A transfer leaves disp_rsp_valid low for the next cycle, in reset as well
  function automatic void watch_response_gap(longint current);
    if (response_transfer_edge == current - 1) begin
      response_gaps_checked++;
      if (disp_rsp_valid !== 1'b0) begin
        report_error($sformatf("edge %0d: disp_rsp_valid %b in the cycle after the response transfer at edge %0d", current,
                               disp_rsp_valid, response_transfer_edge), "response gap");
      end
    end
    if (disp_rsp_valid === 1'b1 && disp_rsp_ready === 1'b1) begin
      response_transfer_edge = current;
    end
  endfunction

  // From the edge after the launch's transfer up to the last result's transfer, no wave packet
  // crosses disp_req_*, and a packet is taken only after its offer has stood for a cycle
  function automatic void watch_request_in_test(longint current, logic [63:0] packet);
    if (!mbist_running && mbist_last_result_edge != current) begin
      return;
    end
    packets_in_test_checked++;
    if (packet[63:60] == 4'd1) begin
      report_error($sformatf("edge %0d: wave packet %h taken on disp_req_* during MBIST (launch taken at edge %0d, %0d results left)",
                             current, packet, mbist_launch_edge, expected_results.size()), "wave in test");
    end
    if (packet_offer_edge >= current) begin
      report_error($sformatf("edge %0d: packet %h taken during MBIST at the edge it was first offered (launch taken at edge %0d)",
                             current, packet, mbist_launch_edge), "offer not stood");
    end
  endfunction

  function automatic void mbist_finished_at(longint current);
    hlu_fault_pkg::clear_faults();
    armed_plan = -1;
    plan_faults_due = 0;
    mbist_running = 0;
    mbist_finished = 1;
    mbist_fail_map = mbist_next_fail_map;
    mbist_failed = (mbist_next_fail_map != 0);
    mbist_last_result_edge = current;
    mbist_tests_finished++;
    for (int core = 0; core < 8; core++) begin
      if (board[core].outstanding() != 0) begin
        report_error($sformatf("edge %0d: core%0d has %0d windows outstanding after MBIST", current, core, board[core].outstanding()));
        board[core].drop_windows();
      end
      board[core].forget_tile();
    end
    $display("edge %0d: last MBIST result, %0d cycles after the launch", current, current - mbist_launch_edge);
  endfunction

  // Test helpers

  task automatic tick(int count = 1);
    repeat (count) begin
      @(sampled);
    end
  endtask

  task automatic push_packet(logic [63:0] data, int gap = 0);
    packet_request_t request;
    request.data = data;
    request.gap = gap;
    packet_queue.push_back(request);
  endtask

  // Unlisted fields carry random bits, which the design must ignore
  task automatic push_wave(int core, int x, int y, int gap = 0, int tag = -1);
    logic [63:0] packet;
    packet = wave_packet(core, x, y, (tag < 0) ? 8'($urandom) : 8'(tag));
    packet[43:0] = {12'($urandom), 32'($urandom)};
    push_packet(packet, gap);
  endtask

  task automatic push_register_write(int register_number, logic [31:0] data);
    logic [63:0] packet;
    packet = register_write_packet(register_number, data);
    packet[51:32] = 20'($urandom);
    push_packet(packet);
  endtask

  function automatic bit traffic_busy();
    if (packet_queue.size() > 0 || packet_offering || expected_responses.size() > 0 || expected_results.size() > 0) begin
      return 1;
    end
    for (int core = 0; core < 8; core++) begin
      if (writer[core].busy() || board[core].outstanding() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_quiet(longint limit = 8000);
    longint start;
    start = sampled_edge;
    while (traffic_busy()) begin
      if (sampled_edge - start > limit) begin
        report_error($sformatf("edge %0d: traffic not drained after %0d cycles (packets queued %0d, responses expected %0d, results expected %0d)",
                               sampled_edge, limit, packet_queue.size(), expected_responses.size(), expected_results.size()));
        for (int core = 0; core < 8; core++) begin
          $display("core%0d: writes queued %0d offering %0d, windows outstanding %0d", core, writer[core].queue.size(),
                   writer[core].offering, board[core].outstanding());
        end
        finish_test();
      end
      tick();
    end
    tick(4);
  endtask

  task automatic apply_reset(int cycles, bit randomize);
    random_inputs = randomize;
    reset_cycles_left = cycles;
    tick(cycles);
    random_inputs = 0;
  endtask

  task automatic finish_test();
    longint windows;
    windows = 0;
    for (int core = 0; core < 8; core++) begin
      board[core].summary();
      windows += board[core].windows_completed;
      if (board[core].outstanding() != 0) begin
        report_error($sformatf("core%0d: %0d windows still outstanding at the end", core, board[core].outstanding()));
      end
    end
    $display("packets %0d, register responses %0d, error responses %0d, MBIST results %0d, resets %0d, closed cycles %0d, windows %0d",
             packets_accepted, register_responses_received, error_responses_received, results_received, resets_checked,
             closed_cycles_checked, windows);
    if (expected_responses.size() != 0 || expected_results.size() != 0) begin
      report_error($sformatf("%0d responses and %0d MBIST results never arrived", expected_responses.size(), expected_results.size()));
    end
    expect_at_least("cycles after a response transfer checked for disp_rsp_valid low", response_gaps_checked,
                    register_responses_received + error_responses_received + results_received);
    print_error_summary();
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int interior_x();
    return 1 + $urandom_range(1);
  endfunction

  function automatic int interior_y();
    return 1 + $urandom_range(5);
  endfunction

  function automatic int total_outstanding();
    int windows;
    windows = 0;
    for (int core = 0; core < 8; core++) begin
      windows += board[core].outstanding();
    end
    return windows;
  endfunction

  function automatic longint total_windows();
    longint windows;
    windows = 0;
    for (int core = 0; core < 8; core++) begin
      windows += board[core].windows_completed;
    end
    return windows;
  endfunction

  // With no load in flight nothing competes for the banks, so a write is taken in the cycle it is offered
  task automatic fill_all_tiles();
    bit quiet;
    quiet = !traffic_busy() && !mbist_running;
    for (int core = 0; core < 8; core++) begin
      if (quiet) begin
        writer[core].wait_limit = 0;
      end
      fill_tile(writer[core]);
    end
    wait_quiet();
    for (int core = 0; core < 8; core++) begin
      writer[core].wait_limit = 4;
    end
  endtask

  // A window makes progress at least every other cycle, whatever the write traffic
  task automatic check_progress(int start [8], string label);
    int windows;
    windows = 0;
    for (int core = 0; core < 8; core++) begin
      for (int number = start[core]; number < board[core].completed.size(); number++) begin
        if (board[core].completed[number].largest_beat_gap > 2) begin
          report_error($sformatf("%s: core%0d window tag %h (wave (%0d,%0d)): %0d cycles between two of its beats, limit 2", label,
                                 core, board[core].completed[number].tag, board[core].completed[number].wave_x,
                                 board[core].completed[number].wave_y, board[core].completed[number].largest_beat_gap));
        end
        windows++;
      end
    end
    expect_at_least($sformatf("windows checked for progress (%s)", label), windows, 32);
  endtask

  task automatic random_writes(int core, int count, int max_gap);
    for (int number = 0; number < count; number++) begin
      logic [7:0] mask;
      mask = 8'($urandom);
      if ($urandom_range(9) == 0) begin
        mask = '0;
      end else if ($urandom_range(3) == 0) begin
        mask = 8'hFF;
      end
      writer[core].push(7'($urandom), mask, random_quad_data(), $urandom_range(max_gap));
    end
  endtask

  task automatic random_traffic(int waves, int writes_per_core, int max_packet_gap, int max_write_gap);
    for (int number = 0; number < waves; number++) begin
      push_wave($urandom_range(7), $urandom_range(3), $urandom_range(7), $urandom_range(max_packet_gap));
    end
    for (int core = 0; core < 8; core++) begin
      random_writes(core, writes_per_core, max_write_gap);
    end
  endtask

  task automatic set_halo_ready(int percent);
    for (int core = 0; core < 8; core++) begin
      receiver[core].ready_percent = percent;
    end
  endtask

  task automatic read_register_now(int register_number);
    logic [63:0] packet;
    packet = register_read_packet(register_number);
    packet[51:0] = {20'($urandom), 32'($urandom)};
    push_packet(packet);
  endtask

  // Totals count from the last mark, so that tests run in sequence are each held to their own
  task automatic mark_totals();
    windows_before = total_windows();
    register_responses_before = register_responses_received;
    error_responses_before = error_responses_received;
    results_before = results_received;
  endtask

  task automatic expect_totals(longint windows, longint registers, longint errors, longint results);
    expect_at_least("windows", total_windows() - windows_before, windows);
    expect_at_least("register responses", register_responses_received - register_responses_before, registers);
    expect_at_least("error responses", error_responses_received - error_responses_before, errors);
    expect_at_least("MBIST results", results_received - results_before, results);
  endtask

  task automatic wait_mbist_end(longint limit);
    longint start;
    start = sampled_edge;
    while (mbist_running) begin
      if (sampled_edge - start > limit) begin
        report_error($sformatf("edge %0d: MBIST not finished %0d cycles after launch, %0d results left", sampled_edge,
                               sampled_edge - mbist_launch_edge, expected_results.size()));
        finish_test();
      end
      tick();
    end
  endtask

  task automatic wait_launch(longint limit);
    longint start;
    start = sampled_edge;
    while (!mbist_running) begin
      if (sampled_edge - start > limit) begin
        report_error($sformatf("edge %0d: MBIST launch packet not accepted %0d cycles after it was queued", sampled_edge, limit));
        finish_test();
      end
      tick();
    end
  endtask

  // The specification gives no bound for the reopening after MBIST, so 200 cycles only catch a port that stays closed
  task automatic reopen_writes();
    for (int core = 0; core < 8; core++) begin
      writer[core].restart_wait(sampled_edge + 1);
      writer[core].wait_limit = 200;
      writer[core].check_wait = 1;
    end
    tick(210);
    for (int core = 0; core < 8; core++) begin
      writer[core].wait_limit = 4;
    end
  endtask

  // Tests

  task automatic test_workload();
    longint latency;
    longint worst_latency;
    real worst_average;
    int first [8];
    apply_reset(40, 0);
    tick(30);
    fill_all_tiles();

    worst_latency = 0;
    for (int core = 0; core < 8; core++) begin
      window_record window;
      push_wave(core, 1, 2);
      wait_quiet();
      window = board[core].completed[board[core].completed.size() - 1];
      latency = window.first_beat_edge - window.accept_edge;
      $display("core%0d: first beat %0d cycles after the wave packet, %0d beats", core, latency, window.beats);
      if (window.beats > 9) begin
        report_error($sformatf("core%0d: interior window of %0d beats, limit 9", core, window.beats));
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    $display("FIGURE halo_latency_cycles %0d", worst_latency);

    // back-to-back interior windows on all eight slices
    for (int core = 0; core < 8; core++) begin
      first[core] = board[core].completed.size();
    end
    for (int number = 0; number < 40; number++) begin
      for (int core = 0; core < 8; core++) begin
        push_wave(core, interior_x(), interior_y());
      end
    end
    wait_quiet();
    worst_average = 0.0;
    for (int core = 0; core < 8; core++) begin
      int start;
      int last;
      real average;
      start = first[core] + 2;
      last = board[core].completed.size() - 1;
      average = real'(board[core].completed[last].last_beat_edge - board[core].completed[start].last_beat_edge) / real'(last - start);
      $display("core%0d: %0.2f cycles a window over %0d windows", core, average, last - start);
      if (average > worst_average) begin
        worst_average = average;
      end
    end
    $display("FIGURE window_cycles %0.2f", worst_average);
    if (worst_average > 9.0) begin
      report_error($sformatf("sustained interior windows every %0.2f cycles on the slowest slice, limit 9.0", worst_average));
    end

    // mixed traffic for activity
    set_halo_ready(90);
    random_traffic(120, 40, 1, 2);
    wait_quiet();
    expect_totals(8 * 40 + 8 + 120, 0, 0, 0);
  endtask

  task automatic test_registers();
    int bad_registers [$];
    apply_reset(40, 0);
    tick(30);

    // reset values
    for (int register_number = 0; register_number < 6; register_number++) begin
      read_register_now(register_number);
    end
    wait_quiet();

    // writes to read-only registers, unlisted registers, reserved kinds
    for (int register_number = 0; register_number < 5; register_number++) begin
      if (register_number != REGISTER_MBIST_CONTROL) begin
        push_register_write(register_number, $urandom);
      end
    end
    bad_registers = '{6, 7, 8'h10, 8'h55, 8'h80, 8'hFF};
    foreach (bad_registers[position]) begin
      read_register_now(bad_registers[position]);
      push_register_write(bad_registers[position], $urandom);
    end
    for (int kind = 0; kind < 16; kind++) begin
      if (kind < 1 || kind > 3) begin
        push_packet({4'(kind), 60'({$urandom, $urandom})});
      end
    end
    wait_quiet();
    read_register_now(REGISTER_ERROR_COUNT);
    wait_quiet();
    if (error_count_model != 4 + 12 + 13) begin
      report_error($sformatf("bench expected %0d errors, planned 29", error_count_model));
    end

    // unanswered writes that clear ERROR_COUNT and leave MBIST_CONTROL alone
    push_register_write(REGISTER_ERROR_COUNT, $urandom);
    push_register_write(REGISTER_MBIST_CONTROL, 32'hFFFFFFFE);
    read_register_now(REGISTER_ERROR_COUNT);
    read_register_now(REGISTER_MBIST_CONTROL);
    read_register_now(REGISTER_MBIST_STATUS);
    wait_quiet();

    // mixed packets under response back-pressure
    fill_all_tiles();
    response_ready_percent = 40;
    for (int number = 0; number < 150; number++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 4) begin
        push_wave($urandom_range(7), $urandom_range(3), $urandom_range(7), $urandom_range(2));
      end else if (choice < 7) begin
        read_register_now($urandom_range(4));
      end else if (choice < 8) begin
        push_register_write(bad_registers[$urandom_range(5)], $urandom);
      end else if (choice < 9) begin
        read_register_now(6 + $urandom_range(249));
      end else begin
        push_packet({4'($urandom_range(4, 15)), 60'({$urandom, $urandom})});
      end
    end
    for (int core = 0; core < 8; core++) begin
      random_writes(core, 20, 4);
    end
    wait_quiet();
    response_ready_percent = 100;
    read_register_now(REGISTER_ERROR_COUNT);
    read_register_now(REGISTER_ID);
    wait_quiet();

    expect_totals(40, 40, 40, 0);
  endtask

  // the plan that also fails the last March operation of the first macro read back
  localparam int DRAIN_FAULT_PLAN = 2;

  function automatic void add_plan(int plan);
    hlu_fault_pkg::clear_faults();
    for (int macro = 0; macro < 64; macro++) begin
      add_plan_faults(plan, macro);
    end
    if (plan == DRAIN_FAULT_PLAN) begin
      hlu_fault_pkg::add_fault(0, 127, (3 + 11 * plan) % 64, hlu_fault_pkg::STUCK_AT_1);
    end
  endfunction

  // Macro 0 is read back first, and the last operation of March C- is M5's read of word 127 against 0.
  // A stuck-at-1 bit at word 127 fails the r0 reads of M1, M3 and M5 there, and the plan's stuck-at-0 bit
  // at word 0x4B fails the r1 reads of M2 and M4. M1 ends before M2 starts, so the macro reports word 127
  // first and 5 failing reads, or 4 if the readback leaves before the last compare has reached the result.
  function automatic void check_drain_fault(int plan, int macro, bist_result_t result);
    if (plan != DRAIN_FAULT_PLAN || macro != 0) begin
      return;
    end
    drain_fault_tests++;
    if (result.fail != 1 || result.address != 127 || result.count != 5) begin
      report_error($sformatf("fault plan %0d: macro 0 gives fail %0d address %0d count %0d in the March reference, planned fail 1 address 127 count 5",
                             plan, result.fail, result.address, result.count));
    end
  endfunction

  function automatic logic [63:0] plan_fail_map(int plan);
    logic [63:0] map;
    for (int macro = 0; macro < 64; macro++) begin
      map[macro] = plan_fails(plan, macro);
    end
    return map;
  endfunction

  task automatic tick_within(longint start, longint limit, string what);
    if (sampled_edge - start > limit) begin
      report_error($sformatf("edge %0d: %s not seen %0d cycles after edge %0d", sampled_edge, what, sampled_edge - start, start));
      finish_test();
    end
    tick();
  endtask

  // The packet must be taken at the edge at which the running test's last result is transferred, or with
  // early set at the edge before. During a test the port decides from an offer that has stood for a cycle,
  // so the offer goes up a cycle before that edge, which is predicted from the spacing of the results before
  // it. Results leave every other cycle at best, so the early offer is queued at the 62nd result already.
  task automatic offer_at_last_result(logic [63:0] packet, bit early, output bit aligned);
    longint start;
    longint previous_edge;
    longint spacing;
    longint tests_before;
    longint target_edge;
    start = sampled_edge;
    tests_before = mbist_tests_finished;
    if (!mbist_running || expected_results.size() < 4 || packet_offering || packet_queue.size() > 0 || response_ready_percent < 100) begin
      report_error($sformatf("edge %0d: no room to align packet %h with the last MBIST result", sampled_edge, packet));
    end

    while (expected_results.size() > 3) begin
      tick_within(start, 7000, "61st MBIST result");
    end
    previous_edge = sampled_edge;
    while (expected_results.size() > 2) begin
      tick_within(start, 7000, "62nd MBIST result");
    end
    spacing = sampled_edge - previous_edge;
    if (early) begin
      push_packet(packet, (spacing > 1) ? 2 * int'(spacing) - 3 : 0);
    end
    previous_edge = sampled_edge;
    while (expected_results.size() > 1) begin
      tick_within(start, 7000, "63rd MBIST result");
    end
    if (!early) begin
      spacing = sampled_edge - previous_edge;
      push_packet(packet, (spacing > 2) ? int'(spacing) - 2 : 0);
    end

    while (packet_offering || packet_queue.size() > 0 || mbist_tests_finished == tests_before) begin
      tick_within(start, 7000, "last MBIST result and the aligned packet");
    end
    target_edge = mbist_last_result_edge - longint'(early);
    aligned = (packet_last_accept_edge == target_edge);
    if (aligned && early) begin
      $display("edge %0d: packet %h taken an edge before the last MBIST result", packet_last_accept_edge, packet);
    end else if (aligned) begin
      $display("edge %0d: packet %h taken with the last MBIST result", packet_last_accept_edge, packet);
    end else begin
      report_error($sformatf("packet %h taken at edge %0d, aimed at edge %0d, last MBIST result transferred at edge %0d (results %0d cycles apart before it)",
                             packet, packet_last_accept_edge, target_edge, mbist_last_result_edge, spacing), "alignment missed");
    end
  endtask

  // A status read taken at the last result's edge or the one before finds the test finished and not running
  task automatic aligned_status_read(int plan, bit early, inout int count);
    logic [63:0] packet;
    bit aligned;
    armed_plan = plan;
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    wait_launch(200);
    packet = register_read_packet(REGISTER_MBIST_STATUS);
    packet[51:0] = {20'($urandom), 32'($urandom)};
    offer_at_last_result(packet, early, aligned);
    if (aligned) begin
      count++;
      if (expected_responses.size() == 0 || expected_responses[$].mask[2:0] != 3'b111 || expected_responses[$].value[2:0] != 3'b110) begin
        report_error($sformatf("edge %0d: the bench's expectation for the status read taken there (last result at edge %0d) is not finished, idle and failed",
                               packet_last_accept_edge, mbist_last_result_edge));
      end
    end
    wait_quiet();
  endtask

  // A launch taken at the last result's edge or the one before starts a new test with 64 results
  task automatic aligned_launch(int plan, bit early, inout int count);
    logic [63:0] packet;
    bit aligned;
    longint results_at_launch;
    armed_plan = plan;
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    wait_launch(200);
    packet = register_write_packet(REGISTER_MBIST_CONTROL, 32'h1);
    packet[51:32] = 20'($urandom);
    offer_at_last_result(packet, early, aligned);
    results_at_launch = results_received;
    if (aligned) begin
      count++;
      if (!mbist_running || mbist_launch_edge != packet_last_accept_edge) begin
        report_error($sformatf("edge %0d: bench did not launch a test for the write taken there (last result at edge %0d)",
                               packet_last_accept_edge, mbist_last_result_edge));
      end
    end
    wait_mbist_end(7000);
    if (results_received - results_at_launch != 64) begin
      report_error($sformatf("test launched at edge %0d gave %0d results, expected 64", packet_last_accept_edge,
                             results_received - results_at_launch));
    end
    if (mbist_last_result_edge - mbist_launch_edge > 6000) begin
      report_error($sformatf("test launched with the last result: last MBIST result %0d cycles after the launch, limit 6000",
                             mbist_last_result_edge - mbist_launch_edge));
    end
    read_register_now(REGISTER_MBIST_STATUS);
    read_register_now(REGISTER_MBIST_FAIL_LOW);
    read_register_now(REGISTER_MBIST_FAIL_HIGH);
    wait_quiet();
    if (mbist_fail_map != 0) begin
      report_error($sformatf("bench fail map %h after a test without faults", mbist_fail_map));
    end
  endtask

  task automatic test_mbist();
    int waves_behind_launch;
    int aligned_status_reads;
    int aligned_launches;
    int early_status_reads;
    int early_launches;
    apply_reset(40, 0);
    tick(30);
    waves_behind_launch = 0;
    aligned_status_reads = 0;
    aligned_launches = 0;
    early_status_reads = 0;
    early_launches = 0;

    // plan 0: every macro fails
    armed_plan = 0;
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    read_register_now(REGISTER_MBIST_STATUS);
    read_register_now(REGISTER_MBIST_CONTROL);
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    push_packet({4'd9, 60'h123456789ABCDEF});
    push_wave(5, 2, 3, 20);
    read_register_now(REGISTER_ID);
    while (!mbist_running) begin
      tick();
    end
    wait_mbist_end(7000);
    $display("FIGURE mbist_cycles %0d", mbist_last_result_edge - mbist_launch_edge);
    if (mbist_last_result_edge - mbist_launch_edge > 6000) begin
      report_error($sformatf("last MBIST result %0d cycles after the launch, limit 6000", mbist_last_result_edge - mbist_launch_edge));
    end
    wait_quiet();
    if (packet_last_accept_edge <= mbist_last_result_edge) begin
      report_error("the packets after the held wave were taken before the test ended");
    end
    read_register_now(REGISTER_MBIST_STATUS);
    read_register_now(REGISTER_MBIST_FAIL_LOW);
    read_register_now(REGISTER_MBIST_FAIL_HIGH);
    read_register_now(REGISTER_MBIST_CONTROL);
    wait_quiet();
    if (mbist_fail_map != plan_fail_map(0)) begin
      report_error($sformatf("bench fail map %h differs from fault plan 0", mbist_fail_map));
    end

    // plans 1 and 2 right after, each a cycle later in phase: a macro that failed must start from zero.
    // A wave packet follows the launch back to back on the quiet link and must wait for the last result
    for (int plan = 1; plan < 3; plan++) begin
      armed_plan = plan;
      tick(plan);
      push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
      push_wave(plan + 2, $urandom_range(3), $urandom_range(7));
      while (!mbist_running) begin
        tick();
      end
      tick();
      if (packet_offer.data[63:60] == 4'd1 && packet_offer_edge == mbist_launch_edge + 1) begin
        waves_behind_launch++;
      end
      wait_mbist_end(7000);
      if (mbist_last_result_edge - mbist_launch_edge > 6000) begin
        report_error($sformatf("test with plan %0d: last MBIST result %0d cycles after the launch, limit 6000", plan,
                               mbist_last_result_edge - mbist_launch_edge));
      end
      read_register_now(REGISTER_MBIST_STATUS);
      read_register_now(REGISTER_MBIST_FAIL_LOW);
      read_register_now(REGISTER_MBIST_FAIL_HIGH);
      wait_quiet();
      if (mbist_fail_map != plan_fail_map(plan)) begin
        report_error($sformatf("bench fail map %h differs from fault plan %0d", mbist_fail_map, plan));
      end
    end

    // packets taken at the edge of the last result's transfer and at the edge before
    aligned_status_read(1, 0, aligned_status_reads);
    aligned_launch(2, 0, aligned_launches);
    aligned_status_read(2, 1, early_status_reads);
    aligned_launch(1, 1, early_launches);
    reopen_writes();

    // traffic again
    fill_all_tiles();
    random_traffic(40, 20, 1, 2);
    wait_quiet();
    expect_at_least("MBIST tests finished", mbist_tests_finished, 9);
    expect_at_least("wave packets offered at the edge after the launch's transfer", waves_behind_launch, 2);
    expect_at_least("packets taken during a test, checked for waves and standing offers", packets_in_test_checked, 6);
    expect_at_least("status reads taken at the edge of the last result's transfer", aligned_status_reads, 1);
    expect_at_least("launch writes taken at the edge of the last result's transfer", aligned_launches, 1);
    expect_at_least("status reads taken at the edge before the last result's transfer", early_status_reads, 1);
    expect_at_least("launch writes taken at the edge before the last result's transfer", early_launches, 1);
    expect_at_least("tests with a fault on the last operation of macro 0", drain_fault_tests, 3);
    expect_totals(40, 21, 1, 576);
  endtask

  task automatic test_mbist_traffic();
    apply_reset(40, 0);
    tick(30);
    fill_all_tiles();

    // Protocol model counterexample 5 (write stall deadlock at message level): on every core a
    // write and a wave packet over its region at one edge, and the launch right behind them; the
    // test must still run and end, with every window delivered first
    for (int core = 0; core < 8; core++) begin
      int x;
      int y;
      x = $urandom_range(3);
      y = $urandom_range(7);
      writer[core].push(7'(window_quad(x, y, $urandom_range(59))), (core % 2 == 0) ? 8'h00 : 8'($urandom), random_quad_data(), core);
      push_wave(core, x, y);
    end
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    while (!mbist_running) begin
      tick();
    end
    wait_mbist_end(7000);
    reopen_writes();
    wait_quiet();
    fill_all_tiles();
    armed_plan = seed % 3;

    // launch behind a stream of waves, with writes still offered on every core
    set_halo_ready(80);
    for (int number = 0; number < 40; number++) begin
      push_wave($urandom_range(7), $urandom_range(3), $urandom_range(7));
    end
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    for (int number = 0; number < 16; number++) begin
      push_wave(number % 8, $urandom_range(3), $urandom_range(7));
    end
    for (int core = 0; core < 8; core++) begin
      random_writes(core, 80, 0);
    end
    while (!mbist_running) begin
      tick();
    end

    // the cores take halo beats slowly for a while, so the slices drain long after the hold
    set_halo_ready(10);
    tick(400);
    set_halo_ready(100);
    wait_mbist_end(7000);
    $display("MBIST mid-traffic: last result %0d cycles after the launch", mbist_last_result_edge - mbist_launch_edge);
    if (mbist_last_result_edge - mbist_launch_edge > 6000) begin
      report_error($sformatf("last MBIST result %0d cycles after the launch, limit 6000", mbist_last_result_edge - mbist_launch_edge));
    end
    reopen_writes();
    wait_quiet();

    // tiles written again, then traffic
    fill_all_tiles();
    set_halo_ready(80);
    random_traffic(80, 30, 1, 2);
    wait_quiet();
    expect_totals(8 + 40 + 16 + 80, 0, 0, 128);
  endtask

  task automatic test_ordering();
    int held_cases;
    longint same_edge;
    longint close_checks;
    longint between;
    apply_reset(40, 0);
    tick(30);
    fill_all_tiles();

    // queued waves, then a wave packet and a write into its window offered together
    for (int round = 0; round < 3; round++) begin
      for (int core = 0; core < 8; core++) begin
        int x;
        int y;
        x = $urandom_range(3);
        y = $urandom_range(7);
        receiver[core].ready_percent = (round == 2) ? 0 : 100;
        for (int number = 0; number < 5; number++) begin
          push_wave(core, $urandom_range(3), $urandom_range(7));
        end
        tick(6);
        writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'hFF, random_quad_data(), 0);
        push_wave(core, x, y);
        tick();
        writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom), random_quad_data(), 0);
        writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom), random_quad_data(), 2);
        tick(10);
        receiver[core].ready_percent = 100;
      end
      wait_quiet();
    end

    // Protocol model counterexample 1 (write stall for a pending load), at the top ports: a write
    // on coreN_wr_* and a wave packet over its region at one edge, and the write one edge ahead,
    // masks zero and not, in both phases of the idle swap; the load must finish and return the write
    for (int trial = 0; trial < 32; trial++) begin
      int core;
      int x;
      int y;
      int ahead;
      logic [7:0] mask;
      window_record window;
      core = trial % 8;
      x = $urandom_range(3);
      y = $urandom_range(7);
      ahead = (trial / 8) % 2;
      mask = (trial / 16 == 0) ? 8'h00 : (8'($urandom) | 8'h01);
      tick(trial % 2);
      writer[core].push(7'(window_quad(x, y, $urandom_range(59))), mask, random_quad_data(), 0);
      push_wave(core, x, y, ahead);
      wait_quiet(300);
      window = board[core].completed[board[core].completed.size() - 1];
      if (packet_last_accept_edge - write_last_accept_edge[core] != ahead) begin
        report_error($sformatf("counterexample 1 case on core%0d: write at edge %0d, wave packet at edge %0d, planned %0d apart", core,
                               write_last_accept_edge[core], packet_last_accept_edge, ahead));
      end
      if (window.last_beat_edge - window.accept_edge > 80) begin
        report_error($sformatf("counterexample 1 case on core%0d: load after a write over its region took %0d cycles", core,
                               window.last_beat_edge - window.accept_edge));
      end
    end

    // writes held for a read turn behind an active window, just ahead of a wave packet over their region
    held_cases = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int core;
      int x;
      int y;
      longint target;
      window_record window;
      core = trial % 8;
      x = $urandom_range(3);
      y = $urandom_range(7);
      push_wave(core, interior_x(), interior_y());
      tick(10);
      for (int count = 0; count < 5; count++) begin
        writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'hFF, random_quad_data(), 0);
      end
      target = writer[core].accepted + 5;
      while (writer[core].accepted < target - (trial / 8) % 2) begin
        tick();
      end
      push_wave(core, x, y);
      wait_quiet();
      window = board[core].completed[board[core].completed.size() - 1];
      if (window.accept_edge >= write_last_accept_edge[core] && window.accept_edge - write_last_accept_edge[core] <= 2) begin
        held_cases++;
      end
    end
    expect_at_least("wave packets up to two edges after a write into their region, behind an active window", held_cases, 12);

    // Protocol model counterexamples 2 and 3 (blind same-edge check), at the top ports: a one-pixel
    // write on coreN_wr_* and a wave packet over it at one edge, each bank in turn, nothing else in flight
    for (int trial = 0; trial < 64; trial++) begin
      int core;
      int x;
      int y;
      int index;
      core = trial % 8;
      x = (trial / 8) % 4;
      y = $urandom_range(7);
      index = $urandom_range(59);
      writer[core].push(7'(window_quad(x, y, index)), 8'(1 << window_bank(x, y, index)), random_quad_data(), 0);
      push_wave(core, x, y);
      wait_quiet(300);
      if (packet_last_accept_edge != write_last_accept_edge[core]) begin
        report_error($sformatf("counterexample 2 case on core%0d: write at edge %0d, wave packet at edge %0d", core,
                               write_last_accept_edge[core], packet_last_accept_edge));
      end
    end

    // Protocol model counterexample 4 (check result overtaking an earlier swap), at the top ports:
    // two writes into a region, then, with the write path idle again, a write and a wave packet
    // over that region at one edge
    for (int trial = 0; trial < 32; trial++) begin
      int core;
      int x;
      int y;
      core = trial % 8;
      x = $urandom_range(3);
      y = $urandom_range(7);
      writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom), random_quad_data(), 0);
      writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom), random_quad_data(), trial % 3);
      while (writer[core].busy()) begin
        tick();
      end
      tick(trial % 5);
      writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom) | 8'h01, random_quad_data(), 0);
      push_wave(core, x, y);
      wait_quiet(300);
      if (packet_last_accept_edge != write_last_accept_edge[core]) begin
        report_error($sformatf("counterexample 4 case on core%0d: write at edge %0d, wave packet at edge %0d", core,
                               write_last_accept_edge[core], packet_last_accept_edge));
      end
    end

    // writes a few cycles ahead of the wave packet
    for (int trial = 0; trial < 40; trial++) begin
      int core;
      int x;
      int y;
      core = trial % 8;
      x = $urandom_range(3);
      y = $urandom_range(7);
      while (packet_queue.size() > 0 || packet_offering || writer[core].busy()) begin
        tick();
      end
      writer[core].push(7'(window_quad(x, y, $urandom_range(59))), 8'hFF, random_quad_data(), 0);
      push_wave(core, x, y, 1 + trial % 6);
    end
    wait_quiet();

    // random mix on every core with back-pressure
    set_halo_ready(70);
    random_traffic(200, 60, 2, 3);
    wait_quiet();

    same_edge = 0;
    close_checks = 0;
    between = 0;
    for (int core = 0; core < 8; core++) begin
      same_edge += board[core].same_edge_hits;
      close_checks += board[core].close_write_checks;
      between += board[core].between_new_values + board[core].between_old_values;
    end
    expect_at_least("write and wave packet at one edge on a window pixel", same_edge, 40);
    expect_at_least("pixels written up to 8 cycles before their wave packet", close_checks, 100);
    expect_at_least("pixels written between a wave packet and its last beat", between, 100);
    expect_totals(120 + 40 + 200, 0, 0, 0);
  endtask

  task automatic test_positions();
    int order [$];
    longint turn_checks;
    longint turns;
    longint releases;
    longint held;
    apply_reset(40, 0);
    tick(30);
    fill_all_tiles();
    tick(12);

    turn_checks = 0;
    turns = 0;
    releases = 0;
    held = 0;

    // With its queue empty and the dispatch link otherwise idle, each core adds its own fixed delay
    // to the slice's 7 cycles, so every isolated window of a core must show the latency of the first
    for (int core = 0; core < 8; core++) begin
      board[core].latency_check = 1;
    end
    // every position on every core, one window at a time on each
    for (int position = 0; position < 32; position++) begin
      order.push_back(position);
    end
    order.shuffle();
    foreach (order[position]) begin
      for (int core = 0; core < 8; core++) begin
        push_wave(core, order[position] % 4, order[position] / 4);
      end
      wait_quiet();
      tick(8);
    end

    // windows back to back over all positions on every core
    for (int number = 0; number < 64; number++) begin
      for (int core = 0; core < 8; core++) begin
        push_wave(core, (number + core) % 4, ((number + core) / 4) % 8);
      end
    end
    wait_quiet();
    // read turns and tracker holds on every core, replayed cycle by cycle: short write bursts at every
    // offset around the slice's acceptance of a window, outside its regions and into them, some with a
    // window ahead; the slice takes a wave 7 cycles before its first beat
    for (int trial = 0; trial < 120; trial++) begin
      int x [8];
      int y [8];
      int first_window [8];
      bit ahead;
      tick(12);
      ahead = (trial % 4 == 3);
      for (int core = 0; core < 8; core++) begin
        first_window[core] = board[core].completed.size();
        replay[core].start(sampled_edge + 1);
        replay[core].lookahead = board[core].lookahead_seen();
        x[core] = $urandom_range(3);
        y[core] = $urandom_range(7);
      end
      turn_recording = 1;
      if (ahead) begin
        for (int core = 0; core < 8; core++) begin
          push_wave(core, $urandom_range(3), $urandom_range(7));
        end
      end
      for (int core = 0; core < 8; core++) begin
        push_wave(core, x[core], y[core]);
      end
      for (int core = 0; core < 8; core++) begin
        bit into_window;
        int first_gap;
        into_window = ((trial + core) % 2 == 1);
        first_gap = core + (ahead ? 8 : 0) + int'(board[core].learned_latency) - 7 - ((trial / 2 + core) % 9 - 2);
        if (first_gap < 0) begin
          first_gap = 0;
        end
        for (int count = 0; count < 1 + (trial + core) % 5; count++) begin
          logic [7:0] mask;
          int quad;
          mask = into_window ? (((trial + core) % 6 == 1) ? 8'h00 : 8'(1 << ((trial + count + core) % 8))) :
                 (((trial + core) % 3 == 0) ? 8'($urandom) : 8'(1 << ((trial + count + core) % 8)));
          quad = into_window ? window_quad(x[core], y[core], $urandom_range(59)) : quad_outside(x[core], y[core]);
          writer[core].push(7'(quad), mask, random_quad_data(), (count == 0) ? first_gap : ((trial % 7 == 0) ? 1 : 0));
        end
      end
      wait_quiet();
      turn_recording = 0;
      for (int core = 0; core < 8; core++) begin
        for (int number = first_window[core]; number < board[core].completed.size(); number++) begin
          replay[core].add_window(board[core].completed[number],
                                  board[core].completed[number].accept_edge + board[core].learned_latency - 7);
        end
        replay[core].replay();
      end
    end
    // Protocol model counterexample 6 (longest hold) on every core: wave A; one edge after the
    // slice takes it a full write W1 into a quad of wave B's window outside A's regions; B two edges
    // after A with a second such write W2; two edges later an empty write W3 into a region of both.
    // B must come, at the first beat that the replay gives
    for (int trial = 0; trial < 16; trial++) begin
      int first_window [8];
      tick(12);
      for (int core = 0; core < 8; core++) begin
        first_window[core] = board[core].completed.size();
        replay[core].start(sampled_edge + 1);
      end
      turn_recording = 1;
      for (int core = 0; core < 8; core++) begin
        int ax;
        int ay;
        int outside_quad;
        int shared_quad;
        int first_gap;
        ax = $urandom_range(3);
        ay = $urandom_range(6);
        outside_quad = -1;
        shared_quad = -1;
        for (int index = 0; index < 60; index++) begin
          int quad;
          quad = window_quad(ax, ay + 1, index);
          if (window_touches_quad(ax, ay, quad)) begin
            shared_quad = quad;
          end else if (outside_quad < 0 || $urandom_range(3) == 0) begin
            outside_quad = quad;
          end
        end
        push_wave(core, ax, ay);
        push_wave(core, ax, ay + 1, 1);
        first_gap = 3 * core + int'(board[core].learned_latency) - 7 + 1 + trial % 2;
        writer[core].push(7'(outside_quad), 8'hFF, random_quad_data(), first_gap);
        writer[core].push(7'(outside_quad), 8'hFF, random_quad_data(), 0);
        writer[core].push(7'(shared_quad), 8'h00, random_quad_data(), 1);
      end
      wait_quiet();
      turn_recording = 0;
      for (int core = 0; core < 8; core++) begin
        if (board[core].completed.size() != first_window[core] + 2) begin
          report_error($sformatf("counterexample 6 case on core%0d: %0d of 2 windows delivered", core,
                                 board[core].completed.size() - first_window[core]));
        end
        for (int number = first_window[core]; number < board[core].completed.size(); number++) begin
          replay[core].add_window(board[core].completed[number],
                                  board[core].completed[number].accept_edge + board[core].learned_latency - 7);
        end
        replay[core].replay();
      end
    end

    for (int core = 0; core < 8; core++) begin
      turn_checks += replay[core].ready_checks;
      turns += replay[core].turns;
      releases += replay[core].release_checks;
      held += replay[core].held_loads;
    end
    expect_at_least("cycles of coreN_wr_ready checked against the turn rule", turn_checks, 15000);
    expect_at_least("read turns taken from a write", turns, 300);
    expect_at_least("first beats checked against the tracker rule", releases, 1000);
    expect_at_least("loads held by the tracker", held, 300);

    for (int core = 0; core < 8; core++) begin
      expect_at_least($sformatf("core%0d isolated windows held to one latency", core), board[core].latency_checks, 32);
      expect_at_least($sformatf("core%0d windows held to the plan's schedule", core), board[core].schedule_checks, 90);
      expect_at_least($sformatf("core%0d cycles with the halo payload held and no beat offered", core),
                      receiver[core].idle_payload_checks, 500);
    end
    expect_totals(8 * 278, 0, 0, 0);
  endtask

  task automatic test_contention();
    int start [8];
    apply_reset(40, 0);
    tick(30);
    fill_all_tiles();

    // one bank written every cycle on each core under loads, so that a single request waits for it
    for (int bank = 0; bank < 8; bank++) begin
      for (int core = 0; core < 8; core++) begin
        start[core] = board[core].completed.size();
      end
      for (int number = 0; number < 8; number++) begin
        for (int core = 0; core < 8; core++) begin
          int position;
          position = (8 * number + 5 * core + bank) % 32;
          push_wave(core, position % 4, position / 4);
        end
      end
      for (int core = 0; core < 8; core++) begin
        for (int count = 0; count < 90; count++) begin
          writer[core].push(7'($urandom), 8'(1 << ((bank + core) % 8)), random_quad_data(), 0);
        end
      end
      wait_quiet();
      check_progress(start, $sformatf("writes into one bank, bank %0d on core0", bank));
    end

    // full and random masks on every core with back-to-back loads and some back-pressure
    for (int core = 0; core < 8; core++) begin
      start[core] = board[core].completed.size();
    end
    for (int number = 0; number < 10; number++) begin
      for (int core = 0; core < 8; core++) begin
        push_wave(core, $urandom_range(3), $urandom_range(7));
      end
    end
    for (int core = 0; core < 8; core++) begin
      for (int count = 0; count < 150; count++) begin
        writer[core].push(7'($urandom), (count % 3 == 0) ? 8'hFF : 8'($urandom), random_quad_data(), 0);
      end
    end
    wait_quiet();
    check_progress(start, "full and random masks");
    set_halo_ready(60);
    random_traffic(160, 80, 0, 1);
    wait_quiet();
    set_halo_ready(100);
    expect_totals(8 * 8 * 8 + 80 + 160, 0, 0, 0);
  endtask

  task automatic test_reset();
    // random inputs before the first reset, then a minimum-length reset with random inputs
    random_inputs = 1;
    tick(20);
    apply_reset(32, 1);
    first_cycle_offers();
    wait_quiet();
    read_all_registers_zero();
    fill_all_tiles();
    set_halo_ready(80);
    random_traffic(40, 20, 1, 2);
    wait_quiet();

    // reset alone
    tick(10);
    apply_reset(32, 0);
    first_cycle_offers();
    wait_quiet();

    // reset in mid-traffic after errors were counted
    for (int round = 0; round < 2; round++) begin
      push_packet({4'd0, 60'd0});
      push_packet(register_read_packet(8'h77));
      wait_quiet();
      fill_all_tiles();
      set_halo_ready(50);
      random_traffic(60, 40, 0, 0);
      tick(30 + $urandom_range(40));
      discard_traffic();
      apply_reset(32, 1);
      set_halo_ready(100);
      first_cycle_offers();
      wait_quiet();
      read_all_registers_zero();
      fill_all_tiles();
      random_traffic(24, 10, 1, 1);
      wait_quiet();
    end

    // reset while MBIST runs, after which no result may come
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    tick(300);
    if (!mbist_running) begin
      report_error("MBIST not running 300 cycles after its launch");
    end
    discard_traffic();
    apply_reset(32, 1);
    first_cycle_offers();
    wait_quiet();
    read_all_registers_zero();
    tick(1300);
    fill_all_tiles();
    random_traffic(24, 10, 1, 1);
    wait_quiet();

    expect_at_least("resets", resets_checked, 5);
    expect_at_least("cycles checked closed in reset", closed_cycles_checked, 5 * 30);
  endtask

  task automatic test_mbist_queued();
    int capacity;
    int stalled;
    int first;
    longint checked;
    apply_reset(40, 0);
    mark_totals();
    tick(30);
    fill_all_tiles();

    // waves that core 0's spine queue and slice take with its halo ready low
    receiver[0].ready_percent = 0;
    for (int number = 0; number < 40; number++) begin
      push_wave(0, $urandom_range(3), $urandom_range(7));
    end
    stalled = 0;
    while (stalled < 50 && (packet_offering || packet_queue.size() > 0)) begin
      tick();
      stalled = (packet_offering && disp_req_ready !== 1'b1) ? stalled + 1 : 0;
    end
    capacity = board[0].outstanding();
    discard_traffic();
    receiver[0].ready_percent = 100;
    wait_quiet();
    $display("core0: %0d waves taken with core0_halo_ready low before the dispatch link stalled", capacity);
    if (capacity < 5 || capacity >= 40) begin
      report_error($sformatf("core0 took %0d waves with its halo ready low, and the test needs 5 to 39", capacity));
      finish_test();
    end

    // One wave fewer than that, so that the launch packet is not held behind a wave that waits
    // for room. Core 0 then takes no beat for 300 cycles after the launch
    first = board[0].completed.size();
    checked = board[0].pixels_checked;
    receiver[0].ready_percent = 0;
    for (int number = 0; number < capacity - 1; number++) begin
      push_wave(0, $urandom_range(3), $urandom_range(7));
    end
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    wait_launch(200);
    if (board[0].outstanding() != capacity - 1) begin
      report_error($sformatf("edge %0d: launch accepted with %0d of %0d core0 windows outstanding, planned all", mbist_launch_edge,
                             board[0].outstanding(), capacity - 1));
    end
    tick(300);

    // With all but two windows delivered, core 0 stops taking beats again for 300 cycles, so that
    // the hold meets a slice that still owes windows once the spine queue is empty
    receiver[0].ready_percent = 100;
    while (board[0].outstanding() > 2) begin
      if (sampled_edge - mbist_launch_edge > 1000) begin
        report_error($sformatf("edge %0d: %0d core0 windows outstanding 1000 cycles after the launch", sampled_edge,
                               board[0].outstanding()));
        finish_test();
      end
      tick();
    end
    receiver[0].ready_percent = 0;
    tick(300);
    if (board[0].outstanding() == 0) begin
      report_error("core0 had no window left for the second stop");
    end
    receiver[0].ready_percent = 100;
    wait_mbist_end(7000);
    $display("MBIST with %0d waves queued for core0: last result %0d cycles after the launch, core0_halo_ready low for 600 of them",
             capacity - 1, mbist_last_result_edge - mbist_launch_edge);
    wait_quiet();

    if (board[0].completed.size() - first != capacity - 1) begin
      report_error($sformatf("%0d of %0d core0 windows accepted before the launch were delivered", board[0].completed.size() - first,
                             capacity - 1));
    end
    expect_at_least("core0 pixels checked against the tile written before the launch", board[0].pixels_checked - checked,
                    60 * (capacity - 1));
    expect_totals(2 * capacity - 1, 0, 0, 64);
  endtask

  task automatic test_mbist_dependent_core();
    int first;
    longint writes_before;
    window_record window;
    apply_reset(40, 0);
    mark_totals();
    tick(30);
    fill_all_tiles();

    // Two windows for core 2, the launch right behind them, and 48 writes offered back to back on
    // core 2 from the first wave packet on. Core 2 takes no beat while a write waits, so its windows
    // can drain only after its last write.
    dependent_core = 2;
    first = board[2].completed.size();
    writes_before = writer[2].accepted;
    push_wave(2, interior_x(), interior_y());
    push_wave(2, $urandom_range(3), $urandom_range(7));
    push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
    for (int number = 0; number < 48; number++) begin
      writer[2].push(7'($urandom), 8'($urandom), random_quad_data(), 0);
    end
    wait_launch(100);
    if (core_wr_valid[2] !== 1'b1 || board[2].outstanding() != 2) begin
      report_error($sformatf("edge %0d: at the launch core2 has %0d windows outstanding and write valid %b, planned 2 and 1",
                             mbist_launch_edge, board[2].outstanding(), core_wr_valid[2]));
    end

    // 7,000 cycles from the launch to the last result, with the core 2 state printed at a hang
    while (mbist_running) begin
      if (sampled_edge - mbist_launch_edge > 7000) begin
        report_error($sformatf("edge %0d: MBIST not finished %0d cycles after the launch, %0d results left", sampled_edge,
                               sampled_edge - mbist_launch_edge, expected_results.size()));
        report_error($sformatf("core2: %0d of 48 writes accepted, the last %0d cycles after the launch; write offered since edge %0d; %0d windows outstanding, the oldest with %0d of 60 indices",
                               writer[2].accepted - writes_before, write_last_accept_edge[2] - mbist_launch_edge,
                               writer[2].offering ? writer[2].offer_edge : -1, board[2].outstanding(),
                               (board[2].outstanding() > 0) ? board[2].pending[0].indices_seen : 0));
        finish_test();
      end
      tick();
    end

    window = board[2].completed[board[2].completed.size() - 1];
    $display("core2: last write accepted %0d cycles after the launch, last beat %0d cycles after, last MBIST result %0d cycles after",
             write_last_accept_edge[2] - mbist_launch_edge, window.last_beat_edge - mbist_launch_edge,
             mbist_last_result_edge - mbist_launch_edge);
    if (board[2].completed.size() - first != 2 || window.last_beat_edge >= mbist_first_result_edge) begin
      report_error($sformatf("%0d of 2 core2 windows delivered before the first MBIST result at edge %0d", board[2].completed.size() - first,
                             mbist_first_result_edge));
    end
    if (writer[2].accepted - writes_before != 48 || write_last_accept_edge[2] >= mbist_first_result_edge) begin
      report_error($sformatf("%0d of 48 core2 writes accepted, the last at edge %0d, first MBIST result at edge %0d",
                             writer[2].accepted - writes_before, write_last_accept_edge[2], mbist_first_result_edge));
    end
    dependent_core = -1;
    reopen_writes();
    wait_quiet();
    expect_totals(2, 0, 0, 64);
  endtask

  task automatic test_mbist_quiet_launch();
    apply_reset(40, 0);
    mark_totals();
    tick(30);

    // On quiet slices a wave packet for core 7 and the launch at the next edge, with a write into
    // the window accepted one edge before the wave packet, at its edge, or at the launch's edge
    for (int trial = 0; trial < 3; trial++) begin
      int x;
      int y;
      int offset;
      int first;
      longint checked;
      longint wave_edge;
      if (trial > 0) begin
        reopen_writes();
      end
      fill_all_tiles();
      x = $urandom_range(3);
      y = $urandom_range(7);
      offset = trial - 1;
      first = board[7].completed.size();
      checked = board[7].pixels_checked;
      writer[7].push(7'(window_quad(x, y, $urandom_range(59))), 8'hFF, random_quad_data(), (offset > 0) ? offset : 0);
      push_wave(7, x, y, (offset < 0) ? 1 : 0);
      push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
      wait_launch(100);
      wait_mbist_end(7000);
      read_register_now(REGISTER_MBIST_STATUS);
      read_register_now(REGISTER_MBIST_FAIL_LOW);
      read_register_now(REGISTER_MBIST_FAIL_HIGH);
      wait_quiet();

      if (board[7].completed.size() - first != 1) begin
        report_error($sformatf("%0d of 1 core7 windows delivered", board[7].completed.size() - first));
        continue;
      end
      wave_edge = board[7].completed[first].accept_edge;
      $display("trial %0d: write at edge %0d, wave packet at %0d, launch at %0d, last beat at %0d, last MBIST result %0d cycles after the launch",
               trial, write_last_accept_edge[7], wave_edge, mbist_launch_edge, board[7].completed[first].last_beat_edge,
               mbist_last_result_edge - mbist_launch_edge);
      if (mbist_launch_edge != wave_edge + 1 || write_last_accept_edge[7] != wave_edge + offset) begin
        report_error($sformatf("trial %0d: write at edge %0d, wave packet at %0d, launch at %0d, planned %0d and 1 edges after the wave packet",
                               trial, write_last_accept_edge[7], wave_edge, mbist_launch_edge, offset));
      end
      if (mbist_last_result_edge - mbist_launch_edge > 6000) begin
        report_error($sformatf("last MBIST result %0d cycles after the launch, limit 6000", mbist_last_result_edge - mbist_launch_edge));
      end
      expect_at_least($sformatf("trial %0d core7 pixels checked against the tile before the launch", trial),
                      board[7].pixels_checked - checked, 60);
    end
    expect_totals(3, 9, 0, 3 * 64);
  endtask

  task automatic test_mbist_launch_behind();
    int held_core;
    int behind_core;
    int passed;
    int held;
    int trials;
    int stalled;
    longint accepted_before;
    longint responses;
    longint start;
    apply_reset(40, 0);
    mark_totals();
    tick(30);
    fill_all_tiles();
    held_core = 6;
    behind_core = 1;
    trials = 0;

    // Waves for core 6 with its halo ready low, each followed by an HLU_ID read. Packets are taken
    // in order, so the read is answered only once the wave ahead of it has left the link, and the
    // first read still unanswered after 200 cycles marks a wave that waits at the head.
    receiver[held_core].ready_percent = 0;
    passed = 0;
    held = 0;
    while (held == 0) begin
      accepted_before = packets_accepted;
      responses = register_responses_received;
      push_wave(held_core, $urandom_range(3), $urandom_range(7));
      read_register_now(REGISTER_ID);
      start = sampled_edge;
      while (register_responses_received == responses && sampled_edge - start < 200) begin
        tick();
      end
      if (register_responses_received == responses) begin
        held = 1;
      end else begin
        passed++;
      end
      if (passed >= 40) begin
        report_error($sformatf("edge %0d: 40 core%0d waves passed the dispatch link with core%0d_halo_ready low", sampled_edge,
                               held_core, held_core));
        finish_test();
      end
    end

    // More waves until the link stops taking packets. The number of packets that it then holds
    // bounds its buffer, so that many consecutive alignments put the head at every entry.
    for (int number = 0; number < 16; number++) begin
      push_wave(held_core, $urandom_range(3), $urandom_range(7));
    end
    stalled = 0;
    while (stalled < 50 && (packet_offering || packet_queue.size() > 0)) begin
      tick();
      stalled = (packet_offering && disp_req_ready !== 1'b1) ? stalled + 1 : 0;
    end
    held = int'(packets_accepted - accepted_before);
    discard_traffic();
    receiver[held_core].ready_percent = 100;
    wait_quiet();
    $display("core%0d: %0d waves pass the dispatch link with core%0d_halo_ready low, and the link then holds %0d packets", held_core,
             passed, held_core, held);
    if (passed < 1 || held < 2 || held > 8) begin
      report_error($sformatf("core%0d: %0d waves passed and %0d packets held, and the test needs at least 1 and 2 to 8", held_core,
                             passed, held));
      finish_test();
    end

    // Each trial from its own reset, with one more HLU_ID read ahead of the waves than the last.
    // The wave after the ones that pass waits at the head with the launch right behind it, and a
    // wave packet for another core is offered from the edge after the launch.
    for (int trial = 0; trial < held; trial++) begin
      int first;
      longint checked;
      longint offer_edge;
      apply_reset(40, 0);
      tick(30);
      for (int core = 0; core < 8; core++) begin
        writer[core].check_wait = 1;
      end
      fill_all_tiles();
      for (int number = 0; number < trial; number++) begin
        read_register_now(REGISTER_ID);
      end
      wait_quiet();

      first = board[held_core].completed.size();
      checked = board[held_core].pixels_checked;
      receiver[held_core].ready_percent = 0;
      for (int number = 0; number < passed + 1; number++) begin
        push_wave(held_core, $urandom_range(3), $urandom_range(7));
      end
      push_register_write(REGISTER_MBIST_CONTROL, 32'h1);
      push_wave(behind_core, $urandom_range(3), $urandom_range(7));
      wait_launch(300);

      // core 6 takes no beat for 100 cycles with the wave packet offered
      tick(100);
      offer_edge = packet_offer_edge;
      if (board[held_core].outstanding() != passed + 1 || !packet_offering || packet_offer.data[63:60] != 4'd1 ||
          packet_offer_edge != mbist_launch_edge + 1) begin
        report_error($sformatf("trial %0d edge %0d: %0d of %0d core%0d windows outstanding, wave packet offered %0d from edge %0d, launch at edge %0d",
                               trial, sampled_edge, board[held_core].outstanding(), passed + 1, held_core, packet_offering,
                               packet_offer_edge, mbist_launch_edge));
      end else begin
        trials++;
      end
      receiver[held_core].ready_percent = 100;
      wait_mbist_end(7000);
      wait_quiet();

      $display("trial %0d: %0d packets ahead of the waiting wave, launch at edge %0d, wave packet offered from %0d and taken at %0d, last MBIST result at %0d, %0d cycles after the launch",
               trial, trial + passed, mbist_launch_edge, offer_edge, packet_last_accept_edge, mbist_last_result_edge,
               mbist_last_result_edge - mbist_launch_edge);
      if (packet_last_accept_edge <= mbist_last_result_edge) begin
        report_error($sformatf("trial %0d: wave packet offered behind the launch taken at edge %0d, last MBIST result at edge %0d", trial,
                               packet_last_accept_edge, mbist_last_result_edge), "wave in test");
      end
      if (board[held_core].completed.size() - first != passed + 1) begin
        report_error($sformatf("trial %0d: %0d of %0d core%0d windows accepted before the launch were delivered", trial,
                               board[held_core].completed.size() - first, passed + 1, held_core));
      end
      expect_at_least($sformatf("trial %0d core%0d pixels checked against the tile written before the launch", trial, held_core),
                      board[held_core].pixels_checked - checked, 60 * (passed + 1));
    end
    expect_at_least("trials with a wave packet offered behind a launch that waits behind a held wave", trials, held);
    expect_totals(passed + held - 1 + held * (passed + 2), passed + 1 + held * (held - 1) / 2, 0, held * 64);
  endtask

  // The launch cases in sequence, each from its own reset and with write waits checked again
  task automatic test_mbist_review();
    $display("case mbist_queued");
    test_mbist_queued();
    for (int core = 0; core < 8; core++) begin
      writer[core].check_wait = 1;
    end
    $display("case mbist_dependent_core");
    test_mbist_dependent_core();
    $display("case mbist_quiet_launch");
    test_mbist_quiet_launch();
    $display("case mbist_launch_behind");
    test_mbist_launch_behind();
  endtask

  // Edge after the last one that saw a port open, counted from the reset's first low edge
  function automatic longint closed_from(longint open_edge);
    return (open_edge < reset_first_low_edge) ? 0 : open_edge + 1 - reset_first_low_edge;
  endfunction

  task automatic test_reset_order();
    int entry_waves;
    int second_edge_waves;
    longint late_windows;
    longint closed_offers;
    longint closed_write_offers;
    apply_reset(40, 0);
    tick(30);
    entry_waves = 0;
    second_edge_waves = 0;
    late_windows = 0;
    closed_offers = 0;
    closed_write_offers = 0;

    for (int trial = 0; trial < 3; trial++) begin
      longint target;
      longint start;
      longint open_request;
      longint request_ready;
      longint open_response;
      longint open_core [8];
      longint taken_edge [$];
      int taken_core [$];
      bit response_held;
      int x [8];
      int y [8];
      int first [8];
      longint checked;
      string taken;
      string links;

      stale_tag_watch = 0;
      fill_all_tiles();

      // Mid-traffic, with tags 128 to 255: a register read whose response is held, two waves for
      // every core, waves for cores 3 and 4 back to back, and writes back to back on every core.
      // rst_n falls one packet later in each trial, so the core 3 and 4 waves meet its entry at
      // different edges.
      response_ready_percent = 0;
      read_register_now(REGISTER_ID);
      for (int number = 0; number < 16; number++) begin
        push_wave(number % 8, $urandom_range(3), $urandom_range(7), 0, 128 + $urandom_range(127));
      end
      for (int number = 0; number < 6; number++) begin
        push_wave(3 + number % 2, $urandom_range(3), $urandom_range(7), 0, 128 + $urandom_range(127));
      end
      for (int core = 0; core < 8; core++) begin
        random_writes(core, 150, 0);
        writer[core].wait_limit = 24;
      end
      target = packets_accepted + 17 + trial;
      start = sampled_edge;
      while (packets_accepted < target) begin
        tick();
        if (packet_last_accept_edge == sampled_edge && packet_offer.data[63:60] == 4'd1) begin
          taken_edge.push_back(sampled_edge);
          taken_core.push_back(int'(packet_offer.data[59:57]));
        end
        if (sampled_edge - start > 400) begin
          report_error($sformatf("edge %0d: %0d of %0d packets accepted before the planned reset", sampled_edge, packets_accepted,
                                 target));
          finish_test();
        end
      end

      // rst_n low for the top's minimum of 32 cycles; the offers stop after 24 of them. A transfer
      // at the edge after rst_n is first sampled low is allowed, since the dispatch ports close within
      // 2 edges, and its wave must not come back
      reset_cycles_left = 32;
      open_request = -1;
      request_ready = -1;
      open_response = -1;
      for (int core = 0; core < 8; core++) begin
        open_core[core] = -1;
      end
      response_held = 0;
      for (int cycle = 0; cycle < 32; cycle++) begin
        longint after;
        tick();
        after = sampled_edge - reset_first_low_edge;
        if (cycle == 0) begin
          if (after != 0) begin
            report_error($sformatf("edge %0d: rst_n first sampled low at edge %0d, planned here", sampled_edge, reset_first_low_edge));
          end
          response_held = (disp_rsp_valid === 1'b1);
        end
        if (after <= 1 && disp_req_valid === 1'b1 && disp_req_ready === 1'b1 && disp_req_data[63:60] == 4'd1) begin
          taken_edge.push_back(sampled_edge);
          taken_core.push_back(int'(disp_req_data[59:57]));
          if (after == 1) begin
            second_edge_waves++;
          end
        end
        if (disp_req_ready !== 1'b0) begin
          request_ready = sampled_edge;
        end
        if (disp_req_valid === 1'b1 && disp_req_ready !== 1'b0) begin
          open_request = sampled_edge;
        end
        if (disp_rsp_valid !== 1'b0) begin
          open_response = sampled_edge;
        end

        // dispatch ports closed from the second edge
        if (after >= 2 && cycle < 24) begin
          if (disp_req_valid === 1'b1) begin
            closed_offers++;
          end else begin
            report_error($sformatf("edge %0d: no dispatch packet offered %0d edges into the reset", sampled_edge, after));
          end
        end
        if (after >= 2 && disp_req_valid === 1'b1 && disp_req_ready !== 1'b0) begin
          report_error($sformatf("edge %0d: dispatch packet taken with disp_req_ready %b, %0d edges after rst_n was first sampled low at edge %0d",
                                 sampled_edge, disp_req_ready, after, reset_first_low_edge), "reset order");
        end
        if (after >= 2 && disp_rsp_valid !== 1'b0) begin
          report_error($sformatf("edge %0d: disp_rsp_valid %b, %0d edges after rst_n was first sampled low at edge %0d", sampled_edge,
                                 disp_rsp_valid, after, reset_first_low_edge), "reset order");
        end

        // core link N closed from edge N + 3
        for (int core = 0; core < 8; core++) begin
          if ((core_wr_valid[core] === 1'b1 && core_wr_ready[core] !== 1'b0) || core_halo_valid[core] !== 1'b0) begin
            open_core[core] = sampled_edge;
          end
          if (after < core + 3) begin
            continue;
          end
          if (cycle < 24) begin
            if (core_wr_valid[core] === 1'b1) begin
              closed_write_offers++;
            end else begin
              report_error($sformatf("edge %0d: no core%0d write offered %0d edges into the reset", sampled_edge, core, after));
            end
          end
          if ((core_wr_valid[core] === 1'b1 && core_wr_ready[core] !== 1'b0) || core_halo_valid[core] !== 1'b0) begin
            report_error($sformatf("edge %0d: core%0d write taken with ready %b or halo_valid %b, %0d edges after rst_n was first sampled low at edge %0d",
                                   sampled_edge, core, core_wr_ready[core], core_halo_valid[core], after, reset_first_low_edge),
                         "reset order");
          end
        end
        if (cycle == 24) begin
          discard_traffic();
        end
      end

      taken = "";
      foreach (taken_edge[number]) begin
        if (taken_edge[number] >= reset_first_low_edge - 3) begin
          taken = {taken, $sformatf(" core%0d at %0d", taken_core[number], taken_edge[number] - reset_first_low_edge)};
          if ((taken_core[number] == 3 || taken_core[number] == 4) && taken_edge[number] >= reset_first_low_edge - 2) begin
            entry_waves++;
          end
        end
      end
      links = "";
      for (int core = 0; core < 8; core++) begin
        links = {links, $sformatf(" %0d", closed_from(open_core[core]))};
      end
      $display("trial %0d: rst_n low from edge %0d; wave packets taken, edges after it:%s", trial, reset_first_low_edge, taken);
      $display("trial %0d: closed from edge r+n: disp_req_* %0d (ready low from %0d), disp_rsp_valid %0d (held at entry %0d), core links 0 to 7%s",
               trial, closed_from(open_request), closed_from(request_ready), closed_from(open_response), response_held, links);
      if (!response_held) begin
        report_error($sformatf("trial %0d: no response held at the reset's entry", trial));
      end

      // First cycle after rst_n rises: a wave packet for core 4 and a full write on every core, all
      // taken within 24 cycles; then a window over each write
      response_ready_percent = 100;
      stale_tag_watch = 1;
      push_wave(4, $urandom_range(3), $urandom_range(7), 0, $urandom_range(127));
      for (int core = 0; core < 8; core++) begin
        x[core] = $urandom_range(3);
        y[core] = $urandom_range(7);
        writer[core].push(7'(window_quad(x[core], y[core], $urandom_range(59))), 8'hFF, random_quad_data(), 0);
        writer[core].check_wait = 1;
      end
      tick(26);
      for (int core = 0; core < 8; core++) begin
        writer[core].wait_limit = 4;
        if (write_last_accept_edge[core] <= reset_rise_edge || write_last_accept_edge[core] > reset_rise_edge + 24) begin
          report_error($sformatf("core%0d write offered at edge %0d accepted at edge %0d, expected within 24 cycles after it", core,
                                 reset_rise_edge, write_last_accept_edge[core]));
        end
      end
      if (packet_last_accept_edge <= reset_rise_edge || packet_last_accept_edge > reset_rise_edge + 24) begin
        report_error($sformatf("wave packet offered at edge %0d accepted at edge %0d, expected within 24 cycles after it", reset_rise_edge,
                               packet_last_accept_edge));
      end
      checked = 0;
      for (int core = 0; core < 8; core++) begin
        first[core] = board[core].completed.size();
        checked -= board[core].pixels_checked;
        push_wave(core, x[core], y[core], 0, $urandom_range(127));
      end
      wait_quiet();
      for (int core = 0; core < 8; core++) begin
        checked += board[core].pixels_checked;
        late_windows += board[core].completed.size() - first[core];
      end
      expect_at_least($sformatf("trial %0d pixels written after the reset and checked", trial), checked, 8);
    end
    expect_at_least("resets", resets_checked, 4);
    expect_at_least("wave packets for core 3 or 4 taken in the two edges before the reset or at its first", entry_waves, 3);
    expect_at_least("wave packets taken at the edge after rst_n was first sampled low", second_edge_waves, 1);
    expect_at_least("dispatch offers checked closed from the second edge of a reset", closed_offers, 3 * 22);
    expect_at_least("write offers checked closed from edge N + 3 of a reset", closed_write_offers, 3 * (8 * 21 - 28));
    expect_at_least("windows after the resets over a write", late_windows, 3 * 8);
  endtask

  task automatic discard_traffic();
    packet_queue.delete();
    packet_offering = 0;
    for (int core = 0; core < 8; core++) begin
      writer[core].flush();
    end
  endtask

  // Offers made at the first edge with rst_n high are taken within 24 cycles, but not at that edge
  task automatic first_cycle_offers();
    read_register_now(REGISTER_ID);
    for (int core = 0; core < 8; core++) begin
      writer[core].push(7'($urandom), 8'($urandom), random_quad_data(), 0);
      writer[core].wait_limit = 24;
      writer[core].check_wait = 1;
    end
    tick(26);
    for (int core = 0; core < 8; core++) begin
      writer[core].wait_limit = 4;
      if (write_last_accept_edge[core] <= reset_rise_edge || write_last_accept_edge[core] > reset_rise_edge + 24) begin
        report_error($sformatf("core%0d write offered at edge %0d accepted at edge %0d, expected within 24 cycles after it", core,
                               reset_rise_edge, write_last_accept_edge[core]));
      end
    end
    if (packet_last_accept_edge <= reset_rise_edge || packet_last_accept_edge > reset_rise_edge + 24) begin
      report_error($sformatf("packet offered at edge %0d accepted at edge %0d, expected within 24 cycles after it", reset_rise_edge,
                             packet_last_accept_edge));
    end
  endtask

  task automatic read_all_registers_zero();
    for (int register_number = 0; register_number < 6; register_number++) begin
      read_register_now(register_number);
    end
    wait_quiet();
  endtask

  initial begin
    tick();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "mbist": test_mbist();
      "mbist_traffic": test_mbist_traffic();
      "ordering": test_ordering();
      "positions": test_positions();
      "contention": test_contention();
      "reset": test_reset();
      "mbist_review": test_mbist_review();
      "mbist_launch_behind": test_mbist_launch_behind();
      "reset_order": test_reset_order();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
