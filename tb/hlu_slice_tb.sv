`timescale 1ns/1ps

// Self-checking testbench of one loader slice, written from the interface specification.
module hlu_slice_tb;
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
  logic         wave_valid;
  logic         wave_ready;
  logic [1:0]   wave_x;
  logic [2:0]   wave_y;
  logic [7:0]   wave_tag;
  logic         core_halo_valid;
  logic         core_halo_ready;
  logic [511:0] core_halo_data;
  logic [7:0]   core_halo_lane_valid;
  logic [47:0]  core_halo_lane_index;
  logic [7:0]   core_halo_tag;
  logic         core_halo_last;
  logic         core_wr_valid;
  logic         core_wr_ready;
  logic [6:0]   core_wr_quad;
  logic [7:0]   core_wr_mask;
  logic [511:0] core_wr_data;
  logic         bist_cmd_hold;
  logic         bist_cmd_clear;
  logic         bist_cmd_valid;
  logic         bist_cmd_write;
  logic [6:0]   bist_cmd_addr;
  logic         bist_cmd_data;
  logic [2:0]   bist_cmd_select;
  logic         bist_result_idle;
  logic         bist_result_fail;
  logic [6:0]   bist_result_addr;
  logic [7:0]   bist_result_count;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hlu_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .wave_valid           (wave_valid),
    .wave_ready           (wave_ready),
    .wave_x               (wave_x),
    .wave_y               (wave_y),
    .wave_tag             (wave_tag),
    .core_halo_valid      (core_halo_valid),
    .core_halo_ready      (core_halo_ready),
    .core_halo_data       (core_halo_data),
    .core_halo_lane_valid (core_halo_lane_valid),
    .core_halo_lane_index (core_halo_lane_index),
    .core_halo_tag        (core_halo_tag),
    .core_halo_last       (core_halo_last),
    .core_wr_valid        (core_wr_valid),
    .core_wr_ready        (core_wr_ready),
    .core_wr_quad         (core_wr_quad),
    .core_wr_mask         (core_wr_mask),
    .core_wr_data         (core_wr_data),
    .bist_cmd_hold        (bist_cmd_hold),
    .bist_cmd_clear       (bist_cmd_clear),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_write       (bist_cmd_write),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_data        (bist_cmd_data),
    .bist_cmd_select      (bist_cmd_select),
    .bist_result_idle     (bist_result_idle),
    .bist_result_fail     (bist_result_fail),
    .bist_result_addr     (bist_result_addr),
    .bist_result_count    (bist_result_count),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Bench state

  halo_scoreboard   board;
  write_agent       writer;
  halo_agent        receiver;

  wave_request_t    wave_queue [$];
  bit               wave_offering;
  wave_request_t    wave_offer;
  longint           wave_offer_edge;
  int               wave_gap_left;
  int               wave_wait_limit;
  longint           wave_last_accept_edge;
  longint           write_last_accept_edge;
  longint           halo_last_beat_edge;
  longint           idle_checks;
  bit               turn_recording;
  slice_replay      replay;

  int               reset_cycles_left;
  bit               random_inputs;
  bit               reset_seen;
  bit               reset_low;
  longint           reset_first_low_edge;
  longint           reset_rise_edge;
  longint           resets_checked;
  longint           closed_cycles_checked;

  logic             bist_hold_value;
  bit               bist_clear_request;
  logic [2:0]       bist_select_value;
  march_operation_t bist_operations [$];
  march_operation_t bist_loose_operations [$];
  longint           bist_last_operation_edge;
  bit               hold_sampled;
  longint           hold_rise_edge;
  longint           hold_fall_edge;
  bit               idle_sampled;
  longint           hold_checks;

  longint           max_edges;
  string            test_name;
  int               seed;

  initial begin
    board = new("slice");
    board.fixed_latency = 7;
    writer = new("slice write");
    receiver = new("slice halo", board);
    wave_offering = 0;
    wave_offer = '{wave_x: 0, wave_y: 0, tag: '0, gap: 0};
    wave_offer_edge = 0;
    wave_gap_left = 0;
    wave_wait_limit = -1;
    wave_last_accept_edge = -1;
    write_last_accept_edge = -1;
    halo_last_beat_edge = -1;
    idle_checks = 0;
    turn_recording = 0;
    replay = new("slice");
    reset_cycles_left = 0;
    random_inputs = 0;
    reset_seen = 0;
    reset_low = 0;
    reset_first_low_edge = -1;
    reset_rise_edge = -1;
    resets_checked = 0;
    closed_cycles_checked = 0;
    bist_hold_value = 1'b0;
    bist_clear_request = 0;
    bist_select_value = '0;
    bist_last_operation_edge = -1;
    hold_sampled = 0;
    hold_rise_edge = -1;
    hold_fall_edge = -1;
    idle_sampled = 0;
    hold_checks = 0;
    sampled_edge = 0;
    max_edges = 40000;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n = 1'b1;
    wave_valid = 1'b0;
    wave_x = '0;
    wave_y = '0;
    wave_tag = '0;
    core_halo_ready = 1'b1;
    core_wr_valid = 1'b0;
    core_wr_quad = '0;
    core_wr_mask = '0;
    core_wr_data = '0;
    bist_cmd_hold = 1'b0;
    bist_cmd_clear = 1'b0;
    bist_cmd_valid = 1'b0;
    bist_cmd_write = 1'b0;
    bist_cmd_addr = '0;
    bist_cmd_data = 1'b0;
    bist_cmd_select = '0;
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

  // The ready is flipped and restored before the edge, and core_halo_valid must not follow it
  task automatic probe_ready_independence();
    logic valid_before;
    valid_before = core_halo_valid;
    core_halo_ready = ~core_halo_ready;
    #(period_ns / 32.0);
    if (reset_seen && rst_n === 1'b1 && core_halo_valid !== valid_before) begin
      report_error($sformatf("edge %0d: core_halo_valid follows core_halo_ready", edge_number + 1), "valid follows ready");
    end
    core_halo_ready = ~core_halo_ready;
    #(period_ns / 32.0);
  endtask

  task automatic drive_phase();
    longint next_edge;
    next_edge = edge_number + 1;
    scan_en = 1'b0;
    scan_in = 16'($urandom);

    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    if (random_inputs) begin
      wave_valid = 1'($urandom);
      wave_x = 2'($urandom);
      wave_y = 3'($urandom);
      wave_tag = 8'($urandom);
      core_halo_ready = 1'($urandom);
      core_wr_valid = 1'($urandom);
      core_wr_quad = 7'($urandom);
      core_wr_mask = 8'($urandom);
      core_wr_data = random_quad_data();
      bist_cmd_hold = 1'($urandom);
      bist_cmd_clear = 1'($urandom);
      bist_cmd_valid = 1'($urandom);
      bist_cmd_write = 1'($urandom);
      bist_cmd_addr = 7'($urandom);
      bist_cmd_data = 1'($urandom);
      bist_cmd_select = 3'($urandom);
      return;
    end

    // wave sender
    if (!wave_offering && wave_queue.size() > 0) begin
      if (wave_gap_left == 0 && wave_queue[0].gap > 0) begin
        wave_gap_left = wave_queue[0].gap;
        wave_queue[0].gap = 0;
      end
      if (wave_gap_left > 0) begin
        wave_gap_left--;
      end else begin
        wave_offer = wave_queue.pop_front();
        wave_offering = 1;
        wave_offer_edge = next_edge;
      end
    end
    wave_valid = wave_offering;
    wave_x = wave_offering ? 2'(wave_offer.wave_x) : 2'($urandom);
    wave_y = wave_offering ? 3'(wave_offer.wave_y) : 3'($urandom);
    wave_tag = wave_offering ? wave_offer.tag : 8'($urandom);

    writer.drive(next_edge, core_wr_valid, core_wr_quad, core_wr_mask, core_wr_data);
    core_halo_ready = receiver.drive_ready();

    // BIST bus
    bist_cmd_hold = bist_hold_value;
    bist_cmd_clear = bist_clear_request;
    bist_clear_request = 0;
    bist_cmd_select = bist_select_value;
    if (bist_operations.size() > 0) begin
      march_operation_t operation;
      operation = bist_operations.pop_front();
      bist_cmd_valid = 1'b1;
      bist_cmd_write = operation.write;
      bist_cmd_addr = operation.address;
      bist_cmd_data = operation.data;
      bist_last_operation_edge = next_edge;
    end else if (bist_loose_operations.size() > 0) begin
      march_operation_t operation;
      operation = bist_loose_operations.pop_front();
      bist_cmd_valid = 1'b1;
      bist_cmd_write = operation.write;
      bist_cmd_addr = operation.address;
      bist_cmd_data = operation.data;
    end else begin
      bist_cmd_valid = 1'b0;
      bist_cmd_write = 1'($urandom);
      bist_cmd_addr = 7'($urandom);
      bist_cmd_data = 1'($urandom);
    end
  endtask

  task automatic sample_phase();
    longint current;
    bit write_fire;
    bit closed;
    current = edge_number + 1;
    sampled_edge = current;

    if (current > max_edges) begin
      report_error($sformatf("watchdog: test %s still running at edge %0d", test_name, current));
      finish_test();
    end

    // ports closed from the edge after rst_n is first low up to the first edge with it high
    if (rst_n === 1'b0) begin
      if (!reset_low) begin
        reset_low = 1;
        reset_first_low_edge = current;
        board.drop_windows();
        board.forget_tile();
        receiver.forget();
        wave_last_accept_edge = -1;
      end
      reset_seen = 1;
      hold_sampled = 0;
      idle_sampled = 0;
    end
    closed = 0;
    if (reset_low) begin
      closed = (current > reset_first_low_edge);
      if (rst_n === 1'b1) begin
        reset_low = 0;
        reset_rise_edge = current;
        resets_checked++;
        writer.restart_wait(current);
        wave_offer_edge = current;
      end
    end

    if (!reset_seen) begin
      return;
    end

    if (closed) begin
      closed_cycles_checked++;
      if (wave_valid === 1'b1 && wave_ready !== 1'b0) begin
        report_error($sformatf("edge %0d: wave accepted in reset (rst_n low from edge %0d)", current, reset_first_low_edge), "transfer in reset");
      end
      if (core_wr_valid === 1'b1 && core_wr_ready !== 1'b0) begin
        report_error($sformatf("edge %0d: write accepted in reset (rst_n low from edge %0d)", current, reset_first_low_edge), "transfer in reset");
      end
      if (core_halo_valid !== 1'b0) begin
        report_error($sformatf("edge %0d: halo valid raised in reset (rst_n low from edge %0d)", current, reset_first_low_edge), "valid in reset");
      end
      return;
    end
    if (rst_n !== 1'b1) begin
      return;
    end

    check_hold(current);

    if (turn_recording) begin
      replay.record(core_wr_ready === 1'b1, core_wr_valid === 1'b1 && core_wr_ready === 1'b1, core_wr_mask, core_wr_quad);
    end
    write_fire = writer.sample(current, core_wr_ready);
    if (write_fire) begin
      board.write_accepted(current, core_wr_quad, core_wr_mask, core_wr_data);
      write_last_accept_edge = current;
    end

    if (wave_offering) begin
      if (wave_ready === 1'b1) begin
        wave_offering = 0;
        wave_last_accept_edge = current;
        if (wave_wait_limit >= 0 && current - wave_offer_edge > wave_wait_limit) begin
          report_error($sformatf("edge %0d: wave offered from edge %0d accepted after %0d cycles, limit %0d", current,
                                 wave_offer_edge, current - wave_offer_edge, wave_wait_limit));
        end
        board.load_accepted(current, int'(wave_x), int'(wave_y), wave_tag);
      end else if (wave_wait_limit >= 0 && current - wave_offer_edge == wave_wait_limit + 1) begin
        report_error($sformatf("edge %0d: wave offered from edge %0d not accepted within %0d cycles", current,
                               wave_offer_edge, wave_wait_limit));
      end
    end

    if (receiver.sample(current, core_halo_valid, core_halo_ready, core_halo_data, core_halo_lane_valid,
                        core_halo_lane_index, core_halo_tag, core_halo_last)) begin
      halo_last_beat_edge = current;
    end
    board.watch(current, core_halo_ready);
  endtask

  // MBIST hold and idle
  task automatic check_hold(longint current);
    if (bist_cmd_hold === 1'b1 && !hold_sampled) begin
      hold_sampled = 1;
      hold_rise_edge = current;
    end
    if (bist_cmd_hold === 1'b0 && hold_sampled) begin
      hold_sampled = 0;
      hold_fall_edge = current;
      writer.restart_wait(current);
      wave_offer_edge = current;
    end

    if (hold_sampled && current >= hold_rise_edge + 2) begin
      hold_checks++;
      if (wave_valid === 1'b1 && wave_ready !== 1'b0) begin
        report_error($sformatf("edge %0d: wave accepted with bist_cmd_hold high since edge %0d", current, hold_rise_edge));
      end
      if (core_wr_valid === 1'b1 && core_wr_ready !== 1'b0) begin
        report_error($sformatf("edge %0d: write accepted with bist_cmd_hold high since edge %0d", current, hold_rise_edge));
      end
    end

    if (bist_result_idle === 1'b1 && !idle_sampled) begin
      idle_sampled = 1;
      if (!hold_sampled) begin
        report_error($sformatf("edge %0d: bist_result_idle rose without bist_cmd_hold", current));
      end
      if (board.outstanding() != 0) begin
        report_error($sformatf("edge %0d: bist_result_idle rose with %0d accepted windows not delivered", current,
                               board.outstanding()));
      end
      check_idle_rise(current);
    end
    if (idle_sampled) begin
      if (bist_result_idle !== 1'b1) begin
        idle_sampled = 0;
        if (hold_sampled) begin
          report_error($sformatf("edge %0d: bist_result_idle fell while bist_cmd_hold is high", current));
        end
      end
      if (core_halo_valid !== 1'b0) begin
        report_error($sformatf("edge %0d: halo beat offered while the banks belong to MBIST", current));
      end
    end
    if (!hold_sampled && hold_fall_edge >= 0 && current >= hold_fall_edge + 2 && bist_result_idle !== 1'b0) begin
      report_error($sformatf("edge %0d: bist_result_idle still high, bist_cmd_hold low since edge %0d", current, hold_fall_edge));
    end
  endtask

  // Idle follows the drain: not before the hold is sampled and the last beat has left, and, as the
  // bench allows, within 2 cycles of the last write's landing 4 edges after its acceptance
  task automatic check_idle_rise(longint current);
    longint earliest;
    longint latest;
    earliest = hold_rise_edge + 1;
    if (halo_last_beat_edge + 1 > earliest) begin
      earliest = halo_last_beat_edge + 1;
    end
    latest = earliest;
    if (write_last_accept_edge + 4 > latest) begin
      latest = write_last_accept_edge + 4;
    end
    latest = latest + 2;
    idle_checks++;
    if (current < earliest || current > latest) begin
      report_error($sformatf("edge %0d: bist_result_idle rose outside edges %0d to %0d (hold sampled at %0d, last beat %0d, last write %0d)",
                             current, earliest, latest, hold_rise_edge, halo_last_beat_edge, write_last_accept_edge), "idle");
    end
  endtask

  // Test helpers

  task automatic tick(int count = 1);
    repeat (count) begin
      @(sampled);
    end
  endtask

  task automatic push_wave(int x, int y, int gap = 0);
    wave_request_t request;
    request.wave_x = x;
    request.wave_y = y;
    request.tag = 8'($urandom);
    request.gap = gap;
    wave_queue.push_back(request);
  endtask

  function automatic bit waves_busy();
    return (wave_queue.size() > 0 || wave_offering) ? 1 : 0;
  endfunction

  task automatic wait_quiet(longint limit = 5000);
    longint start;
    start = sampled_edge;
    while (waves_busy() || writer.busy() || board.outstanding() > 0) begin
      if (sampled_edge - start > limit) begin
        report_error($sformatf("edge %0d: traffic not drained after %0d cycles (waves queued %0d, writes queued %0d, windows %0d)",
                               sampled_edge, limit, wave_queue.size(), writer.queue.size(), board.outstanding()));
        finish_test();
      end
      tick();
    end
    tick(2);
  endtask

  task automatic apply_reset(int cycles, bit randomize);
    random_inputs = randomize;
    reset_cycles_left = cycles;
    tick(cycles);
    random_inputs = 0;
  endtask

  task automatic finish_test();
    board.summary();
    $display("writes accepted %0d, waits checked %0d, longest write wait %0d; halo beats held %0d; reset closed cycles %0d; hold checks %0d",
             writer.accepted, writer.waits_checked, writer.longest_wait, receiver.held_beats, closed_cycles_checked, hold_checks);
    if (board.outstanding() != 0) begin
      report_error($sformatf("%0d windows still outstanding at the end", board.outstanding()));
    end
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

  // Random loads and writes, some masks zero and some full
  task automatic random_traffic(int waves, int writes, int max_wave_gap, int max_write_gap);
    for (int count = 0; count < waves; count++) begin
      push_wave($urandom_range(3), $urandom_range(7), $urandom_range(max_wave_gap));
    end
    for (int count = 0; count < writes; count++) begin
      logic [7:0] mask;
      mask = 8'($urandom);
      if ($urandom_range(9) == 0) begin
        mask = '0;
      end else if ($urandom_range(3) == 0) begin
        mask = 8'hFF;
      end
      writer.push(7'($urandom), mask, random_quad_data(), $urandom_range(max_write_gap));
    end
  endtask

  // With no load in flight nothing competes for the banks, so a write is taken in the cycle it is offered
  task automatic fill_and_wait();
    bit quiet;
    quiet = (board.outstanding() == 0 && !waves_busy() && !writer.busy() && bist_hold_value == 1'b0 && !hold_sampled);
    if (quiet) begin
      writer.wait_limit = 0;
    end
    fill_tile(writer);
    wait_quiet();
    writer.wait_limit = 4;
  endtask

  // One window on an idle slice
  task automatic isolated_window(int x, int y, output longint latency, output int beats);
    window_record window;
    push_wave(x, y);
    wait_quiet();
    window = board.completed[board.completed.size() - 1];
    latency = window.first_beat_edge - window.accept_edge;
    beats = window.beats;
  endtask

  // Back-to-back windows, averaged between the last beats of the first and the last
  task automatic sustained_windows(int count, int mode, output real average, output int largest_beats);
    int first;
    int last;
    first = board.completed.size();
    for (int number = 0; number < count; number++) begin
      if (mode == 0) begin
        push_wave(interior_x(), interior_y());
      end else begin
        push_wave(number % 4, (number / 4) % 8);
      end
    end
    wait_quiet();
    last = board.completed.size() - 1;
    average = real'(board.completed[last].last_beat_edge - board.completed[first].last_beat_edge) / real'(last - first);
    largest_beats = 0;
    for (int number = first; number <= last; number++) begin
      if (board.completed[number].beats > largest_beats) begin
        largest_beats = board.completed[number].beats;
      end
    end
  endtask

  // MBIST helpers

  task automatic read_bist_results(output bist_result_t results [8]);
    for (int step = 0; step < 10; step++) begin
      if (step < 8) begin
        bist_select_value = 3'(step);
      end
      tick();
      if (step >= 2) begin
        results[step - 2].fail = bist_result_fail;
        results[step - 2].address = int'(bist_result_addr);
        results[step - 2].count = int'(bist_result_count);
      end
    end
  endtask

  task automatic check_bist_results(string label, bist_result_t expected [8]);
    bist_result_t results [8];
    read_bist_results(results);
    for (int bank = 0; bank < 8; bank++) begin
      if (results[bank].fail !== expected[bank].fail || results[bank].address != expected[bank].address ||
          results[bank].count != expected[bank].count) begin
        report_error($sformatf("%s bank %0d: fail %0d address %0d count %0d, expected fail %0d address %0d count %0d", label,
                               bank, results[bank].fail, results[bank].address, results[bank].count, expected[bank].fail,
                               expected[bank].address, expected[bank].count));
      end
    end
    $display("MBIST %s read back from all 8 banks", label);
  endtask

  function automatic void clear_expectation(ref bist_result_t expected [8]);
    for (int bank = 0; bank < 8; bank++) begin
      expected[bank].fail = 0;
      expected[bank].address = 0;
      expected[bank].count = 0;
    end
  endfunction

  // The operations start with the next cycle, or one later, behind a clear; results settle 7
  // cycles after the last
  task automatic run_march(ref march_operation_t march [$], input bit at_once = 0);
    if (!at_once) begin
      tick();
    end
    foreach (march[position]) begin
      bist_operations.push_back(march[position]);
    end
    while (bist_operations.size() > 0) begin
      tick();
    end
    tick(8);
  endtask

  task automatic enter_hold();
    longint start;
    writer.check_wait = 0;
    bist_hold_value = 1'b1;
    tick();
    start = sampled_edge;
    while (bist_result_idle !== 1'b1) begin
      if (sampled_edge - start > 2000) begin
        report_error($sformatf("edge %0d: bist_result_idle not raised %0d cycles after bist_cmd_hold", sampled_edge,
                               sampled_edge - start));
        finish_test();
      end
      tick();
    end
    $display("edge %0d: idle %0d cycles after hold", sampled_edge, sampled_edge - hold_rise_edge);
  endtask

  task automatic leave_hold();
    board.forget_tile();
    bist_hold_value = 1'b0;
    wave_wait_limit = 2;
    writer.wait_limit = 2;
    writer.check_wait = 1;
    tick(4);
    wave_wait_limit = -1;
    writer.wait_limit = 4;
  endtask

  // Tests

  task automatic test_workload();
    longint latency;
    int beats;
    real average;
    int largest;
    apply_reset(16, 0);
    tick(8);
    fill_and_wait();

    isolated_window(1, 2, latency, beats);
    $display("FIGURE halo_latency_cycles %0d", latency);
    if (latency > 8) begin
      report_error($sformatf("halo latency %0d cycles, limit 8", latency));
    end
    if (latency != 7) begin
      $display("NOTE halo latency %0d, the specification states 7", latency);
    end
    if (beats > 9) begin
      report_error($sformatf("interior window took %0d beats, limit 9", beats));
    end

    sustained_windows(160, 0, average, largest);
    $display("FIGURE window_cycles %0.2f", average);
    if (average > 9.0) begin
      report_error($sformatf("sustained interior windows every %0.2f cycles, limit 9.0", average));
    end
    if (largest > 9) begin
      report_error($sformatf("an interior window took %0d beats, limit 9", largest));
    end

    // mixed traffic for activity
    receiver.ready_percent = 90;
    random_traffic(40, 200, 4, 1);
    wait_quiet();
    expect_at_least("windows", board.windows_completed, 200);
    expect_at_least("pixels checked", board.pixels_checked, 200 * 60);
  endtask

  task automatic test_positions();
    longint latency;
    int beats;
    real average;
    int largest;
    int order [$];
    apply_reset(16, 0);
    tick(8);
    fill_and_wait();

    for (int position = 0; position < 32; position++) begin
      order.push_back(position);
    end
    order.shuffle();
    foreach (order[position]) begin
      isolated_window(order[position] % 4, order[position] / 4, latency, beats);
      if (latency > 8) begin
        report_error($sformatf("wave (%0d,%0d): latency %0d, limit 8", order[position] % 4, order[position] / 4, latency));
      end
      if (beats > 9) begin
        report_error($sformatf("wave (%0d,%0d): %0d beats uncontended, limit 9", order[position] % 4, order[position] / 4, beats));
      end
    end

    sustained_windows(64, 1, average, largest);
    $display("all positions back to back: %0.2f cycles a window, at most %0d beats", average, largest);
    if (average > 9.0) begin
      report_error($sformatf("back-to-back windows over all positions every %0.2f cycles, limit 9.0", average));
    end
    if (largest > 9) begin
      report_error($sformatf("a window took %0d beats uncontended, limit 9", largest));
    end

    // back-pressure over every position
    receiver.ready_percent = 60;
    for (int position = 0; position < 32; position++) begin
      push_wave(position % 4, position / 4, $urandom_range(2));
    end
    wait_quiet();
    expect_at_least("windows", board.windows_completed, 128);
    expect_at_least("isolated windows held to 7 cycles", board.latency_checks, 32);
    expect_at_least("windows held to the plan's schedule", board.schedule_checks, 90);
    expect_at_least("cycles with the halo payload held and no beat offered", receiver.idle_payload_checks, 500);
    expect_at_least("duplicate lane pairs", board.duplicate_checks, 500);
    expect_at_least("pixels checked", board.pixels_checked, 128 * 60);
  endtask

  task automatic test_ordering();
    int held_cases;
    apply_reset(16, 0);
    tick(8);
    fill_and_wait();

    // write and load offered together, at every position
    for (int trial = 0; trial < 32; trial++) begin
      int x;
      int y;
      int index;
      x = trial % 4;
      y = trial / 4;
      index = $urandom_range(59);
      writer.push(7'(window_quad(x, y, index)), 8'($urandom) | 8'h01, random_quad_data(), 0);
      push_wave(x, y);
      tick();
      wait_quiet();
    end

    // Protocol model counterexample 1 (write stall for a pending load): a write and a load over its
    // region at one edge, and the write one edge ahead, with masks zero and not, in both phases
    // of the idle swap; the load must finish and return the write
    for (int trial = 0; trial < 16; trial++) begin
      int x;
      int y;
      int ahead;
      logic [7:0] mask;
      window_record window;
      x = $urandom_range(3);
      y = $urandom_range(7);
      ahead = trial % 2;
      mask = (trial % 4 < 2) ? 8'h00 : (8'($urandom) | 8'h01);
      tick((trial / 2) % 2);
      writer.push(7'(window_quad(x, y, $urandom_range(59))), mask, random_quad_data(), 0);
      push_wave(x, y, ahead);
      wait_quiet(200);
      window = board.completed[board.completed.size() - 1];
      if (wave_last_accept_edge - write_last_accept_edge != ahead) begin
        report_error($sformatf("counterexample 1 case: write at edge %0d, load at edge %0d, planned %0d apart", write_last_accept_edge,
                               wave_last_accept_edge, ahead));
      end
      if (window.last_beat_edge - window.accept_edge > 60) begin
        report_error($sformatf("counterexample 1 case: load after a write over its region took %0d cycles",
                               window.last_beat_edge - window.accept_edge));
      end
    end

    // writes held for a read turn, just ahead of a load over their region
    held_cases = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int x;
      int y;
      longint target;
      window_record window;
      push_wave(interior_x(), interior_y());
      x = $urandom_range(3);
      y = $urandom_range(7);
      tick(2);
      for (int count = 0; count < 5; count++) begin
        writer.push(7'(window_quad(x, y, $urandom_range(59))), 8'hFF, random_quad_data(), 0);
      end
      target = writer.accepted + 5;
      if (trial % 2 == 0) begin
        while (writer.accepted < target - 1) begin
          tick();
        end
        while (writer.offering == 0) begin
          tick();
        end
      end else begin
        while (writer.accepted < target) begin
          tick();
        end
      end
      push_wave(x, y);
      wait_quiet();
      window = board.completed[board.completed.size() - 1];
      if (window.accept_edge - write_last_accept_edge <= 1 && window.accept_edge >= write_last_accept_edge) begin
        held_cases++;
      end
    end
    expect_at_least("loads at or one edge after a write into their region, behind an active window", held_cases, 12);

    // Protocol model counterexamples 2 and 3 (blind same-edge check): a one-pixel write and a load
    // over it at one edge, each bank in turn, with nothing else in flight; the load returns the pixel
    for (int trial = 0; trial < 32; trial++) begin
      int x;
      int y;
      int index;
      x = trial % 4;
      y = (trial / 4) % 8;
      index = $urandom_range(59);
      tick(6);
      writer.push(7'(window_quad(x, y, index)), 8'(1 << window_bank(x, y, index)), random_quad_data(), 0);
      push_wave(x, y);
      wait_quiet(200);
      if (wave_last_accept_edge != write_last_accept_edge) begin
        report_error($sformatf("counterexample 2 case: write at edge %0d, load at edge %0d", write_last_accept_edge,
                               wave_last_accept_edge));
      end
    end

    // Protocol model counterexample 4 (check result overtaking an earlier swap): two writes into a
    // region, then, with the write path idle again, a write and a load over that region at one edge
    for (int trial = 0; trial < 16; trial++) begin
      int x;
      int y;
      x = $urandom_range(3);
      y = $urandom_range(7);
      tick(6);
      writer.push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom), random_quad_data(), 0);
      writer.push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom), random_quad_data(), trial % 3);
      while (writer.busy()) begin
        tick();
      end
      tick(trial % 5);
      writer.push(7'(window_quad(x, y, $urandom_range(59))), 8'($urandom) | 8'h01, random_quad_data(), 0);
      push_wave(x, y);
      wait_quiet(200);
      if (wave_last_accept_edge != write_last_accept_edge) begin
        report_error($sformatf("counterexample 4 case: write at edge %0d, load at edge %0d", write_last_accept_edge,
                               wave_last_accept_edge));
      end
    end

    // write one to eight cycles ahead of the load
    for (int trial = 0; trial < 24; trial++) begin
      int x;
      int y;
      x = $urandom_range(3);
      y = $urandom_range(7);
      writer.push(7'(window_quad(x, y, $urandom_range(59))), 8'hFF, random_quad_data(), 0);
      push_wave(x, y, 1 + trial % 8);
      wait_quiet();
    end

    // writes into the windows of queued and active loads
    for (int trial = 0; trial < 8; trial++) begin
      int x [4];
      int y [4];
      for (int number = 0; number < 4; number++) begin
        x[number] = $urandom_range(3);
        y[number] = $urandom_range(7);
        push_wave(x[number], y[number]);
      end
      tick(3 + trial);
      for (int number = 0; number < 12; number++) begin
        int target;
        target = (number < 4) ? 0 : 3;
        writer.push(7'(window_quad(x[target], y[target], $urandom_range(59))), 8'($urandom), random_quad_data(), 0);
      end
      wait_quiet();
    end

    // zero-mask write, then a load over its region
    for (int trial = 0; trial < 8; trial++) begin
      int x;
      int y;
      window_record window;
      x = $urandom_range(3);
      y = $urandom_range(7);
      writer.push(7'(window_quad(x, y, $urandom_range(59))), 8'h00, random_quad_data(), 0);
      push_wave(x, y, trial % 3);
      wait_quiet(200);
      window = board.completed[board.completed.size() - 1];
      $display("zero-mask write then load: first beat %0d cycles after the load", window.first_beat_edge - window.accept_edge);
      if (window.last_beat_edge - window.accept_edge > 100) begin
        report_error($sformatf("load after a zero-mask write took %0d cycles", window.last_beat_edge - window.accept_edge));
      end
    end

    // overlapping writes to one pixel, then a load
    for (int trial = 0; trial < 8; trial++) begin
      int x;
      int y;
      int quad;
      x = $urandom_range(3);
      y = $urandom_range(7);
      quad = window_quad(x, y, $urandom_range(59));
      writer.push(7'(quad), 8'hFF, random_quad_data(), 0);
      writer.push(7'(quad), 8'($urandom) | 8'h10, random_quad_data(), 0);
      writer.push(7'(quad), 8'($urandom) | 8'h10, random_quad_data(), trial % 2);
      push_wave(x, y, 2 + trial % 3);
      wait_quiet();
    end

    // random mix
    receiver.ready_percent = 70;
    random_traffic(120, 600, 6, 2);
    wait_quiet();
    receiver.ready_percent = 100;
    random_traffic(60, 400, 10, 0);
    wait_quiet();

    expect_at_least("write and load at one edge on a window pixel", board.same_edge_hits, 40);
    expect_at_least("pixels written up to 8 cycles before their load", board.close_write_checks, 100);
    expect_at_least("pixels written between a load and its last beat", board.between_new_values + board.between_old_values, 100);
    expect_at_least("windows", board.windows_completed, 250);
  endtask

  // A window makes progress at least every other cycle, whatever the write traffic
  task automatic check_progress(int start, string label);
    int windows;
    windows = 0;
    for (int number = start; number < board.completed.size(); number++) begin
      if (board.completed[number].largest_beat_gap > 2) begin
        report_error($sformatf("%s: window tag %h (wave (%0d,%0d)): %0d cycles between two of its beats, limit 2", label,
                               board.completed[number].tag, board.completed[number].wave_x, board.completed[number].wave_y,
                               board.completed[number].largest_beat_gap));
      end
      windows++;
    end
    expect_at_least($sformatf("windows checked for progress (%s)", label), windows, 8);
  endtask

  task automatic test_contention();
    int start;
    int gap_windows;
    apply_reset(16, 0);
    tick(8);
    fill_and_wait();

    // dense writes into every bank, full masks, loads back to back
    for (int count = 0; count < 60; count++) begin
      push_wave($urandom_range(3), $urandom_range(7));
    end
    for (int count = 0; count < 500; count++) begin
      writer.push(7'($urandom), 8'hFF, random_quad_data(), 0);
    end
    start = board.completed.size();
    wait_quiet();
    gap_windows = board.completed.size() - start;
    check_progress(start, "full-mask writes");
    expect_at_least("windows under full-mask writes", gap_windows, 60);

    // one bank written every cycle under back-to-back loads, so that a single request waits for it
    for (int bank = 0; bank < 8; bank++) begin
      start = board.completed.size();
      for (int count = 0; count < 16; count++) begin
        push_wave((count + bank) % 4, (count / 4 + 2 * bank) % 8);
      end
      for (int count = 0; count < 120; count++) begin
        writer.push(7'($urandom), 8'(1 << bank), random_quad_data(), 0);
      end
      wait_quiet();
      check_progress(start, $sformatf("writes into bank %0d alone", bank));
    end

    // random masks, single-bank writes, random back-pressure
    for (int count = 0; count < 60; count++) begin
      push_wave($urandom_range(3), $urandom_range(7), $urandom_range(1));
    end
    for (int count = 0; count < 500; count++) begin
      writer.push(7'($urandom), (count % 2 == 0) ? 8'(1 << (count % 8)) : 8'($urandom), random_quad_data(), 0);
    end
    receiver.ready_percent = 50;
    wait_quiet();
    receiver.ready_percent = 100;

    expect_at_least("write waits checked", writer.waits_checked, 1000);
    expect_at_least("windows", board.windows_completed, 120);
  endtask

  // Read turns and tracker holds, replayed cycle by cycle: short write bursts at every offset around
  // a window, outside its regions and into them, with and without a window ahead of it
  task automatic test_turns();
    longint longest;
    apply_reset(16, 0);
    tick(8);
    fill_and_wait();
    tick(12);

    // the look-ahead, from uncontended windows at every position
    for (int position = 0; position < 32; position++) begin
      push_wave(position % 4, position / 4);
      wait_quiet();
    end
    replay.lookahead = board.lookahead_seen();
    if ($countones(board.lookahead_candidates) != 1) begin
      report_error($sformatf("uncontended windows leave look-ahead values %b (16 down to 8), not one", board.lookahead_candidates));
    end

    for (int trial = 0; trial < 480; trial++) begin
      int x;
      int y;
      int first_window;
      bit into_window;
      bit ahead;
      int first_gap;
      x = $urandom_range(3);
      y = $urandom_range(7);
      into_window = (trial % 2 == 1);
      ahead = (trial % 4 == 3);
      tick(12);
      first_window = board.completed.size();
      replay.start(sampled_edge + 1);
      turn_recording = 1;
      first_gap = into_window ? trial % 4 : trial % 14;
      if (ahead) begin
        push_wave($urandom_range(3), $urandom_range(7));
        push_wave(x, y, 2 + (trial / 4) % 5);
      end else begin
        push_wave(x, y, into_window ? first_gap + (trial / 4) % 6 : 0);
      end
      for (int count = 0; count < 1 + trial % 5; count++) begin
        logic [7:0] mask;
        int quad;
        mask = (trial % 3 == 0) ? 8'($urandom) : 8'(1 << ((trial + count) % 8));
        if (into_window) begin
          mask = (trial % 6 == 1) ? 8'h00 : 8'(1 << ((trial + count) % 8));
        end
        quad = into_window ? window_quad(x, y, $urandom_range(59)) : quad_outside(x, y);
        writer.push(7'(quad), mask, random_quad_data(), (count == 0) ? first_gap : ((trial % 7 == 0) ? 1 : 0));
      end
      wait_quiet();
      turn_recording = 0;
      for (int number = first_window; number < board.completed.size(); number++) begin
        replay.add_window(board.completed[number], board.completed[number].accept_edge);
      end
      replay.replay();
    end
    // Protocol model counterexample 6 (longest hold): wave A; one edge later a full write W1 into a
    // quad of wave B's window outside A's regions; B and a second such write W2 together one edge
    // after that; two edges later an empty write W3 into a region of both. B must come, at the
    // first beat that the replay gives
    longest = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int ax;
      int ay;
      int bx;
      int by;
      int first_window;
      int outside_quad;
      int shared_quad;
      ax = $urandom_range(3);
      ay = $urandom_range(6);
      bx = ax;
      by = ay + 1;
      outside_quad = -1;
      shared_quad = -1;
      for (int index = 0; index < 60; index++) begin
        int quad;
        quad = window_quad(bx, by, index);
        if (window_touches_quad(ax, ay, quad)) begin
          shared_quad = quad;
        end else if (outside_quad < 0 || $urandom_range(3) == 0) begin
          outside_quad = quad;
        end
      end
      tick(12);
      first_window = board.completed.size();
      replay.start(sampled_edge + 1);
      turn_recording = 1;
      push_wave(ax, ay);
      push_wave(bx, by, 1);
      writer.push(7'(outside_quad), 8'hFF, random_quad_data(), 1);
      writer.push(7'(outside_quad), 8'hFF, random_quad_data(), 0);
      writer.push(7'(shared_quad), 8'h00, random_quad_data(), 1);
      wait_quiet(400);
      turn_recording = 0;
      if (board.completed.size() != first_window + 2) begin
        report_error($sformatf("counterexample 6 case: %0d of 2 windows delivered", board.completed.size() - first_window));
      end else if (board.completed[first_window + 1].first_beat_edge - board.completed[first_window + 1].accept_edge > longest) begin
        longest = board.completed[first_window + 1].first_beat_edge - board.completed[first_window + 1].accept_edge;
      end
      for (int number = first_window; number < board.completed.size(); number++) begin
        replay.add_window(board.completed[number], board.completed[number].accept_edge);
      end
      replay.replay();
    end

    $display("counterexample 6: wave B's first beat at most %0d cycles after its acceptance", longest);

    expect_at_least("cycles of core_wr_ready checked against the turn rule", replay.ready_checks, 8000);
    expect_at_least("read turns taken from a write", replay.turns, 150);
    expect_at_least("first beats checked against the tracker rule", replay.release_checks, 500);
    expect_at_least("loads held by the tracker", replay.held_loads, 150);
    expect_at_least("loads owed two swaps", replay.two_swap_loads, 60);
    expect_at_least("cycles a load waited with two writes in the closed phase", replay.closed_pair_waits, 10);
  endtask

  task automatic test_backpressure();
    longint writes_before;
    apply_reset(16, 0);
    tick(8);
    fill_and_wait();

    // halo held off for a long time while writes continue
    for (int count = 0; count < 12; count++) begin
      push_wave($urandom_range(3), $urandom_range(7));
    end
    receiver.ready_percent = 0;
    tick(20);
    writes_before = writer.accepted;
    for (int count = 0; count < 300; count++) begin
      writer.push(7'($urandom), 8'($urandom), random_quad_data(), 0);
    end
    tick(400);
    if (writer.accepted - writes_before < 300) begin
      report_error($sformatf("only %0d of 300 writes accepted while core_halo_ready was low", writer.accepted - writes_before));
    end
    if (core_halo_valid !== 1'b1) begin
      report_error("no halo beat offered after 400 cycles with loads queued");
    end
    receiver.ready_percent = 100;
    wait_quiet();

    // random ready with mixed traffic
    for (int round = 0; round < 4; round++) begin
      receiver.ready_percent = 20 + 20 * round;
      random_traffic(30, 150, 3, 2);
      wait_quiet();
    end

    // ready pulses of one cycle
    receiver.ready_percent = 5;
    random_traffic(6, 40, 1, 8);
    wait_quiet(8000);
    receiver.ready_percent = 100;

    expect_at_least("halo beats held by back-pressure", receiver.held_beats, 500);
    expect_at_least("write waits checked", writer.waits_checked, 600);
    expect_at_least("windows", board.windows_completed, 130);
  endtask

  task automatic test_mbist();
    march_operation_t march [$];
    bist_result_t expected [8];
    bist_result_t results [8];
    longint probe_edge;
    longint visible_edge;
    longint windows_before;
    longint pixels_before;
    apply_reset(16, 0);
    tick(8);
    march_c_minus(march);

    // results read zero after reset
    clear_expectation(expected);
    check_bist_results("after reset", expected);

    fill_and_wait();

    // reads that would fail and writes that would corrupt the tile, all ignored while idle is low
    for (int address = 0; address < 128; address++) begin
      bist_loose_operations.push_back('{write: 1'b1, address: 7'(address), data: 1'b1});
      bist_loose_operations.push_back('{write: 1'b0, address: 7'(address), data: 1'b1});
    end
    random_traffic(40, 60, 2, 3);
    wait_quiet();
    check_bist_results("after operations with idle low", expected);

    // hold in mid-traffic, with full writes into the first words offered up to the hold, and
    // March C- from the cycle after idle: a write that landed after idle would fail a read
    random_traffic(30, 200, 0, 0);
    for (int count = 0; count < 60; count++) begin
      writer.push(7'(count % 4), 8'hFF, random_quad_data(), 0);
    end
    tick(25);
    enter_hold();
    if (waves_busy() == 0 && writer.busy() == 0) begin
      report_error("hold test left no traffic waiting at the closed ports");
    end
    hlu_fault_pkg::clear_faults();
    bist_clear_request = 1;
    run_march(march, 1);
    clear_expectation(expected);
    check_bist_results("March C- from the first idle cycle", expected);

    // fault plans in a row, each test cleared before it but the last, which adds to plan 1's results
    for (int plan = 0; plan < 3; plan++) begin
      bist_result_t previous [8];
      previous = expected;
      hlu_fault_pkg::clear_faults();
      for (int bank = 0; bank < 8; bank++) begin
        add_plan_faults(plan, bank);
      end
      for (int bank = 0; bank < 8; bank++) begin
        expected[bank] = march_expected(bank, march);
        check_plan(plan, bank, expected[bank]);
        if (plan == 2) begin
          expected[bank] = accumulated(previous[bank], expected[bank]);
        end
      end
      bist_clear_request = (plan < 2);
      run_march(march);
      check_bist_results((plan < 2) ? $sformatf("March C- with fault plan %0d", plan) : "March C- with fault plan 2, not cleared after plan 1",
                         expected);
    end
    hlu_fault_pkg::clear_faults();

    // clear
    bist_clear_request = 1;
    tick(8);
    clear_expectation(expected);
    check_bist_results("after clear", expected);

    // a single failing read becomes visible 7 cycles after it is sampled
    bist_select_value = 3'd2;
    bist_operations.push_back('{write: 1'b1, address: 7'd9, data: 1'b0});
    tick(12);
    bist_operations.push_back('{write: 1'b0, address: 7'd9, data: 1'b1});
    tick();
    probe_edge = bist_last_operation_edge;
    visible_edge = -1;
    for (int step = 0; step < 12; step++) begin
      if (bist_result_fail === 1'b1 && visible_edge < 0) begin
        visible_edge = sampled_edge;
        if (bist_result_addr != 7'd9 || bist_result_count != 8'd1) begin
          report_error($sformatf("single failing read: address %0d count %0d, expected 9 and 1", bist_result_addr,
                                 bist_result_count));
        end
      end
      tick();
    end
    if (visible_edge != probe_edge + 7) begin
      report_error($sformatf("failing read sampled at edge %0d shown at edge %0d, expected edge %0d", probe_edge, visible_edge,
                             probe_edge + 7));
    end

    // fault-free March C- after a clear
    hlu_fault_pkg::clear_faults();
    bist_clear_request = 1;
    run_march(march);
    clear_expectation(expected);
    check_bist_results("fault-free March C-", expected);

    // release, rewrite the tile, traffic again
    windows_before = board.windows_completed;
    pixels_before = board.pixels_checked;
    leave_hold();
    wait_quiet();
    fill_and_wait();
    random_traffic(60, 200, 3, 2);
    wait_quiet();

    // a wave accepted at the hold edge, or up to three edges before it, on an otherwise idle slice
    // must be delivered before idle rises; the second round adds a write over the wave's region at
    // the same edge, protocol model counterexample 5 (write stall deadlock at message level)
    for (int ahead = 0; ahead < 8; ahead++) begin
      longint hold_windows;
      int x;
      int y;
      x = $urandom_range(3);
      y = $urandom_range(7);
      hold_windows = board.windows_completed;
      if (ahead >= 4) begin
        writer.push(7'(window_quad(x, y, $urandom_range(59))), (ahead == 4) ? 8'h00 : 8'($urandom), random_quad_data(), 0);
      end
      push_wave(x, y);
      tick(ahead % 4);
      enter_hold();
      if (board.windows_completed != hold_windows + 1 || hold_rise_edge - wave_last_accept_edge != ahead % 4 ||
          (ahead >= 4 && write_last_accept_edge != wave_last_accept_edge)) begin
        report_error($sformatf("wave at the hold edge: accepted at edge %0d, hold sampled at %0d, planned %0d apart",
                               wave_last_accept_edge, hold_rise_edge, ahead));
      end
      leave_hold();
      wait_quiet();
    end

    expect_at_least("idle rises checked against the drain", idle_checks, 9);
    expect_at_least("cycles with the ports held closed", hold_checks, 2000);
    expect_at_least("windows after release", board.windows_completed - windows_before, 60);
    expect_at_least("pixels checked after release", board.pixels_checked - pixels_before, 60 * 50);
  endtask

  task automatic test_reset();
    // random inputs before the first reset, then a minimum-length reset with random inputs
    random_inputs = 1;
    $display("start state: wave_ready %b core_wr_ready %b halo valid %b idle %b count %0d", wave_ready, core_wr_ready,
             core_halo_valid, bist_result_idle, bist_result_count);
    tick(20);
    apply_reset(8, 1);
    writer.push(7'd5, 8'hFF, random_quad_data(), 0);
    push_wave(0, 0);
    wave_wait_limit = 4;
    tick(6);
    wave_wait_limit = -1;
    check_first_transfer("after the first reset");
    wait_quiet();
    fill_and_wait();
    random_traffic(30, 60, 2, 2);
    wait_quiet();

    // reset alone
    tick(5);
    apply_reset(8, 0);
    writer.push(7'd77, 8'h0F, random_quad_data(), 0);
    push_wave(3, 7);
    wave_wait_limit = 4;
    tick(6);
    wave_wait_limit = -1;
    check_first_transfer("after an idle reset");
    wait_quiet();

    // reset in mid-traffic, at random points
    for (int round = 0; round < 5; round++) begin
      fill_and_wait();
      receiver.ready_percent = 30 + 15 * round;
      random_traffic(20, 80, 1, 1);
      tick(10 + $urandom_range(60));
      wave_queue.delete();
      wave_offering = 0;
      writer.flush();
      apply_reset(8, 1);
      receiver.ready_percent = 100;
      writer.push(7'($urandom), 8'($urandom), random_quad_data(), 0);
      push_wave($urandom_range(3), $urandom_range(7));
      wave_wait_limit = 4;
      tick(6);
      wave_wait_limit = -1;
      check_first_transfer($sformatf("after mid-traffic reset %0d", round));
      wait_quiet();
      fill_and_wait();
      random_traffic(15, 30, 1, 1);
      wait_quiet();
    end

    // reset while MBIST owns the banks
    random_traffic(10, 30, 0, 0);
    tick(10);
    enter_hold();
    hlu_fault_pkg::add_fault(3, -1, 0, hlu_fault_pkg::INVERTED);
    bist_clear_request = 1;
    tick();
    for (int address = 0; address < 128; address++) begin
      bist_operations.push_back('{write: 1'b1, address: 7'(address), data: 1'b0});
      bist_operations.push_back('{write: 1'b0, address: 7'(address), data: 1'b0});
    end
    tick(100);
    begin
      bist_result_t expected [8];
      bist_result_t results [8];
      read_bist_results(results);
      if (results[3].fail !== 1'b1) begin
        report_error("MBIST fault not seen before the reset");
      end
      bist_operations.delete();
      bist_hold_value = 1'b0;
      hlu_fault_pkg::clear_faults();
      wave_queue.delete();
      wave_offering = 0;
      writer.flush();
      apply_reset(8, 1);
      writer.check_wait = 1;
      hold_fall_edge = -1;
      tick(6);
      clear_expectation(expected);
      check_bist_results("after a reset during MBIST", expected);
    end
    fill_and_wait();
    random_traffic(20, 40, 1, 1);
    wait_quiet();

    expect_at_least("resets", resets_checked, 8);
    expect_at_least("cycles checked closed in reset", closed_cycles_checked, 8 * 7);
  endtask

  // Offers made at the first edge with rst_n high are taken within 4 cycles, but not at that edge
  task automatic check_first_transfer(string label);
    if (write_last_accept_edge <= reset_rise_edge || write_last_accept_edge > reset_rise_edge + 4) begin
      report_error($sformatf("%s: write offered at edge %0d accepted at edge %0d, expected within 4 cycles after it", label,
                             reset_rise_edge, write_last_accept_edge));
    end
    if (wave_last_accept_edge <= reset_rise_edge || wave_last_accept_edge > reset_rise_edge + 4) begin
      report_error($sformatf("%s: wave offered at edge %0d accepted at edge %0d, expected within 4 cycles after it", label,
                             reset_rise_edge, wave_last_accept_edge));
    end
  endtask

  initial begin
    tick();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "positions": test_positions();
      "ordering": test_ordering();
      "contention": test_contention();
      "backpressure": test_backpressure();
      "turns": test_turns();
      "mbist": test_mbist();
      "reset": test_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
