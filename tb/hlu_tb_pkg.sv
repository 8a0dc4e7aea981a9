// Reference model and scoreboard shared by the slice and top testbenches.
package hlu_tb_pkg;

  // Error log

  int bench_errors = 0;
  int errors_of_kind [string];

  // The first few errors of each kind are printed, all are counted
  function automatic void report_error(string message, string kind = "other");
    bench_errors++;
    if (!errors_of_kind.exists(kind)) begin
      errors_of_kind[kind] = 0;
    end
    errors_of_kind[kind]++;
    if (errors_of_kind[kind] <= 6) begin
      $display("ERROR %s", message);
    end
  endfunction

  function automatic void print_error_summary();
    foreach (errors_of_kind[kind]) begin
      $display("errors of kind %s: %0d", kind, errors_of_kind[kind]);
    end
  endfunction

  function automatic void expect_at_least(string what, longint seen, longint needed);
    if (seen < needed) begin
      report_error($sformatf("check not exercised: %s %0d, needed at least %0d", what, seen, needed));
    end else begin
      $display("CHECKED %s %0d", what, seen);
    end
  endfunction

  // Tile layout

  function automatic int clamp_coordinate(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 31) begin
      return 31;
    end
    return value;
  endfunction

  function automatic int pixel_number(int x, int y);
    return 32 * y + x;
  endfunction

  function automatic int quad_pixel_x(int quad, int lane);
    return 4 * (quad % 8) + (lane % 4);
  endfunction

  function automatic int quad_pixel_y(int quad, int lane);
    return 2 * (quad / 8) + (lane / 4);
  endfunction

  function automatic int window_pixel_x(int wave_x, int index);
    return clamp_coordinate(8 * wave_x - 1 + (index % 10));
  endfunction

  function automatic int window_pixel_y(int wave_y, int index);
    return clamp_coordinate(4 * wave_y - 1 + (index / 10));
  endfunction

  function automatic int window_pixel(int wave_x, int wave_y, int index);
    return pixel_number(window_pixel_x(wave_x, index), window_pixel_y(wave_y, index));
  endfunction

  function automatic int window_quad(int wave_x, int wave_y, int index);
    return 8 * (window_pixel_y(wave_y, index) / 2) + (window_pixel_x(wave_x, index) / 4);
  endfunction

  // Dispatch packets

  localparam int REGISTER_ID = 0;
  localparam int REGISTER_MBIST_CONTROL = 1;
  localparam int REGISTER_MBIST_STATUS = 2;
  localparam int REGISTER_MBIST_FAIL_LOW = 3;
  localparam int REGISTER_MBIST_FAIL_HIGH = 4;
  localparam int REGISTER_ERROR_COUNT = 5;
  localparam logic [31:0] HLU_ID_VALUE = 32'h484C5501;

  function automatic logic [63:0] wave_packet(int core, int wave_x, int wave_y, logic [7:0] tag);
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = 4'd1;
    packet[59:57] = 3'(core);
    packet[56:55] = 2'(wave_x);
    packet[54:52] = 3'(wave_y);
    packet[51:44] = tag;
    return packet;
  endfunction

  function automatic logic [63:0] register_write_packet(int register_number, logic [31:0] data);
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = 4'd2;
    packet[59:52] = 8'(register_number);
    packet[31:0] = data;
    return packet;
  endfunction

  function automatic logic [63:0] register_read_packet(int register_number);
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = 4'd3;
    packet[59:52] = 8'(register_number);
    return packet;
  endfunction

  function automatic logic [63:0] register_data_response(int register_number, logic [31:0] data);
    logic [63:0] response;
    response = '0;
    response[63:60] = 4'd3;
    response[59:52] = 8'(register_number);
    response[31:0] = data;
    return response;
  endfunction

  function automatic logic [63:0] error_response(logic [63:0] packet);
    logic [63:0] response;
    response = '0;
    response[63:60] = 4'd15;
    response[59:56] = packet[63:60];
    response[55:48] = packet[59:52];
    return response;
  endfunction

  function automatic logic [63:0] mbist_result_response(int macro, bit fail, int address, int count);
    logic [63:0] response;
    response = '0;
    response[63:60] = 4'd4;
    response[59:54] = 6'(macro);
    response[53] = fail;
    response[52:46] = 7'(address);
    response[45:38] = 8'(count);
    return response;
  endfunction

  // March C- reference

  typedef struct packed {
    logic       write;
    logic [6:0] address;
    logic       data;
  } march_operation_t;

  typedef struct {
    bit fail;
    int address;
    int count;
  } bist_result_t;

  function automatic void march_c_minus(ref march_operation_t operations[$]);
    march_operation_t operation;
    operations.delete();

    for (int address = 0; address < 128; address++) begin
      operation = '{write: 1'b1, address: 7'(address), data: 1'b0};
      operations.push_back(operation);
    end

    for (int element = 0; element < 4; element++) begin
      for (int step = 0; step < 128; step++) begin
        int address;
        logic expected;
        address = (element < 2) ? step : 127 - step;
        expected = 1'(element % 2);
        operation = '{write: 1'b0, address: 7'(address), data: expected};
        operations.push_back(operation);
        operation = '{write: 1'b1, address: 7'(address), data: ~expected};
        operations.push_back(operation);
      end
    end

    for (int address = 0; address < 128; address++) begin
      operation = '{write: 1'b0, address: 7'(address), data: 1'b0};
      operations.push_back(operation);
    end
  endfunction

  // Result of a macro after the given operations, with the faults of hlu_fault_pkg on its reads
  function automatic bist_result_t march_expected(int macro, ref march_operation_t operations[$]);
    bist_result_t result;
    logic [63:0] memory [128];
    bit known [128];
    result.fail = 0;
    result.address = 0;
    result.count = 0;
    for (int address = 0; address < 128; address++) begin
      memory[address] = '0;
      known[address] = 0;
    end

    foreach (operations[position]) begin
      int address;
      address = int'(operations[position].address);
      if (operations[position].write) begin
        memory[address] = {64{operations[position].data}};
        known[address] = 1;
      end else begin
        logic [63:0] word;
        if (!known[address]) begin
          report_error($sformatf("march reference reads word %0d before writing it", address));
        end
        word = hlu_fault_pkg::apply(macro, address, memory[address]);
        if (word !== {64{operations[position].data}}) begin
          if (!result.fail) begin
            result.address = address;
          end
          result.fail = 1;
          if (result.count < 255) begin
            result.count++;
          end
        end
      end
    end
    return result;
  endfunction

  // Load and write records

  typedef struct {
    longint      accept_edge;
    logic [63:0] value;
  } pixel_write_t;

  typedef struct {
    logic [6:0]   quad;
    logic [7:0]   mask;
    logic [511:0] data;
    int           gap;
  } write_request_t;

  typedef struct {
    int         wave_x;
    int         wave_y;
    logic [7:0] tag;
    int         gap;
  } wave_request_t;

  class window_record;
    int          wave_x;
    int          wave_y;
    logic [7:0]  tag;
    longint      accept_edge;
    longint      first_beat_edge;
    longint      last_beat_edge;
    longint      previous_beat_edge;
    int          beats;
    int          indices_seen;
    int          largest_beat_gap;
    bit          seen [60];
    logic [63:0] value [60];
    longint      index_edge [60];
    bit          timed_out;

    function new(int wave_x, int wave_y, logic [7:0] tag, longint accept_edge);
      this.wave_x = wave_x;
      this.wave_y = wave_y;
      this.tag = tag;
      this.accept_edge = accept_edge;
      this.first_beat_edge = -1;
      this.last_beat_edge = -1;
      this.previous_beat_edge = -1;
      this.beats = 0;
      this.indices_seen = 0;
      this.largest_beat_gap = 0;
      this.timed_out = 0;
      for (int index = 0; index < 60; index++) begin
        this.seen[index] = 0;
        this.value[index] = '0;
        this.index_edge[index] = -1;
      end
    endfunction
  endclass

  // Scoreboard of one slice, with the tile's write history and the windows in flight
  class halo_scoreboard;
    string          name;
    logic [63:0]    base_value [1024];
    bit             base_known [1024];
    pixel_write_t   history [1024][$];
    window_record   pending [$];
    window_record   completed [$];
    longint         window_limit_cycles;
    longint         head_ready_cycles;
    longint         last_write_edge;
    logic [6:0]     last_write_quad;
    logic [7:0]     last_write_mask;

    longint writes_accepted;
    longint loads_accepted;
    longint beats_checked;
    longint pixels_checked;
    longint pixels_unknown;
    longint windows_completed;
    longint duplicate_checks;
    longint same_edge_hits;
    longint close_write_checks;
    longint between_new_values;
    longint between_old_values;
    longint windows_dropped;

    function new(string name);
      this.name = name;
      this.window_limit_cycles = 400;
      this.head_ready_cycles = 0;
      clear_statistics();
      forget_tile();
    endfunction

    function void clear_statistics();
      writes_accepted = 0;
      loads_accepted = 0;
      beats_checked = 0;
      pixels_checked = 0;
      pixels_unknown = 0;
      windows_completed = 0;
      duplicate_checks = 0;
      same_edge_hits = 0;
      close_write_checks = 0;
      between_new_values = 0;
      between_old_values = 0;
      windows_dropped = 0;
    endfunction

    // Tile undefined, as after reset or MBIST
    function void forget_tile();
      for (int pixel = 0; pixel < 1024; pixel++) begin
        base_value[pixel] = '0;
        base_known[pixel] = 0;
        history[pixel].delete();
      end
      last_write_edge = -100;
      last_write_quad = '0;
      last_write_mask = '0;
    endfunction

    function void drop_windows();
      windows_dropped += pending.size();
      pending.delete();
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function void write_accepted(longint edge_number, logic [6:0] quad, logic [7:0] mask, logic [511:0] data);
      pixel_write_t entry;
      writes_accepted++;
      for (int lane = 0; lane < 8; lane++) begin
        if (mask[lane]) begin
          int pixel;
          pixel = pixel_number(quad_pixel_x(int'(quad), lane), quad_pixel_y(int'(quad), lane));
          entry.accept_edge = edge_number;
          entry.value = data[64*lane +: 64];
          history[pixel].push_back(entry);
        end
      end
      last_write_edge = edge_number;
      last_write_quad = quad;
      last_write_mask = mask;
    endfunction

    function void load_accepted(longint edge_number, int wave_x, int wave_y, logic [7:0] tag);
      window_record window;
      window = new(wave_x, wave_y, tag, edge_number);
      pending.push_back(window);
      loads_accepted++;
      if (last_write_edge == edge_number && last_write_mask != 0) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (last_write_mask[lane]) begin
            int quad_x;
            int quad_y;
            quad_x = quad_pixel_x(int'(last_write_quad), lane);
            quad_y = quad_pixel_y(int'(last_write_quad), lane);
            for (int index = 0; index < 60; index++) begin
              if (window_pixel_x(wave_x, index) == quad_x && window_pixel_y(wave_y, index) == quad_y) begin
                same_edge_hits++;
              end
            end
          end
        end
      end
    endfunction

    // A pixel may carry the newest write at or before the load's edge, or any later write up to now
    // A write to the pixel after the load lets clamped copies differ
    function bit raced(int pixel, longint load_edge, longint last_edge);
      foreach (history[pixel][position]) begin
        if (history[pixel][position].accept_edge > load_edge && history[pixel][position].accept_edge <= last_edge) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_pixel(window_record window, int index, logic [63:0] value, longint now_edge);
      int pixel;
      bit known;
      logic [63:0] expected;
      longint expected_edge;
      bit matched;
      string seen_values;
      pixel = window_pixel(window.wave_x, window.wave_y, index);
      known = base_known[pixel];
      expected = base_value[pixel];
      expected_edge = -1;
      foreach (history[pixel][position]) begin
        if (history[pixel][position].accept_edge <= window.accept_edge) begin
          expected = history[pixel][position].value;
          expected_edge = history[pixel][position].accept_edge;
          known = 1;
        end
      end

      matched = 0;
      if (known && value === expected) begin
        matched = 1;
        if (expected_edge >= 0 && window.accept_edge - expected_edge <= 8) begin
          close_write_checks++;
        end
      end
      foreach (history[pixel][position]) begin
        if (!matched && history[pixel][position].accept_edge > window.accept_edge && history[pixel][position].accept_edge <= now_edge) begin
          if (value === history[pixel][position].value) begin
            matched = 1;
            between_new_values++;
          end
        end
      end
      if (matched && value === expected) begin
        foreach (history[pixel][position]) begin
          if (history[pixel][position].accept_edge > window.accept_edge && history[pixel][position].accept_edge <= now_edge) begin
            if (history[pixel][position].value !== expected) begin
              between_old_values++;
              break;
            end
          end
        end
      end

      if (!known) begin
        pixels_unknown++;
      end else begin
        pixels_checked++;
        if (!matched) begin
          seen_values = $sformatf("%h", expected);
          foreach (history[pixel][position]) begin
            if (history[pixel][position].accept_edge > window.accept_edge && history[pixel][position].accept_edge <= now_edge) begin
              seen_values = {seen_values, $sformatf(" or %h (write at edge %0d)", history[pixel][position].value, history[pixel][position].accept_edge)};
            end
          end
          report_error($sformatf("%s edge %0d: wave (%0d,%0d) tag %h accepted at edge %0d, index %0d pixel (%0d,%0d): got %h, allowed %s",
                                 name, now_edge, window.wave_x, window.wave_y, window.tag, window.accept_edge, index,
                                 pixel % 32, pixel / 32, value, seen_values), "pixel value");
        end
      end
    endfunction

    function void beat(longint edge_number, logic [511:0] data, logic [7:0] lane_valid, logic [47:0] lane_index,
                       logic [7:0] tag, logic last);
      window_record window;
      int lanes;
      int previous_index;
      beats_checked++;
      if (pending.size() == 0) begin
        report_error($sformatf("%s edge %0d: halo beat with no window outstanding (tag %h)", name, edge_number, tag));
        return;
      end
      window = pending[0];

      lanes = 0;
      while (lanes < 8 && lane_valid[lanes]) begin
        lanes++;
      end
      if (lanes == 0 || lane_valid !== 8'((1 << lanes) - 1)) begin
        report_error($sformatf("%s edge %0d: lane_valid %b is not lanes 0 to n-1", name, edge_number, lane_valid));
      end
      if (tag !== window.tag) begin
        report_error($sformatf("%s edge %0d: beat tag %h, expected %h (wave (%0d,%0d))", name, edge_number, tag, window.tag,
                               window.wave_x, window.wave_y));
      end

      previous_index = -1;
      for (int lane = 0; lane < 8; lane++) begin
        int index;
        index = int'(lane_index[6*lane +: 6]);
        if (!lane_valid[lane]) begin
          if (data[64*lane +: 64] !== '0 || lane_index[6*lane +: 6] !== '0) begin
            report_error($sformatf("%s edge %0d: invalid lane %0d carries data %h index %0d", name, edge_number, lane,
                                   data[64*lane +: 64], lane_index[6*lane +: 6]));
          end
        end else begin
          if ($isunknown(lane_index[6*lane +: 6]) || index >= 60) begin
            report_error($sformatf("%s edge %0d: lane %0d index %0d out of range", name, edge_number, lane, index));
          end else begin
            if (index <= previous_index) begin
              report_error($sformatf("%s edge %0d: lane %0d index %0d does not rise from %0d", name, edge_number, lane, index,
                                     previous_index));
            end
            if (window.seen[index]) begin
              report_error($sformatf("%s edge %0d: window index %0d returned twice (tag %h)", name, edge_number, index, window.tag));
            end else begin
              window.seen[index] = 1;
              window.indices_seen++;
            end
            window.value[index] = data[64*lane +: 64];
            window.index_edge[index] = edge_number;
            check_pixel(window, index, data[64*lane +: 64], edge_number);
            previous_index = index;
          end
        end
      end

      window.beats++;
      if (window.first_beat_edge < 0) begin
        window.first_beat_edge = edge_number;
      end
      if (window.previous_beat_edge >= 0 && edge_number - window.previous_beat_edge > window.largest_beat_gap) begin
        window.largest_beat_gap = int'(edge_number - window.previous_beat_edge);
      end
      window.previous_beat_edge = edge_number;

      if (last !== 1'b1 && window.indices_seen == 60) begin
        report_error($sformatf("%s edge %0d: all 60 indices sent but last is not set (tag %h)", name, edge_number, window.tag));
      end
      if (last === 1'b1) begin
        finish_window(window, edge_number);
      end
    endfunction

    function void finish_window(window_record window, longint edge_number);
      if (window.indices_seen != 60) begin
        report_error($sformatf("%s edge %0d: last beat after %0d of 60 indices (tag %h, wave (%0d,%0d))", name, edge_number,
                               window.indices_seen, window.tag, window.wave_x, window.wave_y));
      end
      if (window.beats < 8 || window.beats > 60) begin
        report_error($sformatf("%s edge %0d: window of %0d beats", name, edge_number, window.beats));
      end

      for (int first = 0; first < 60; first++) begin
        for (int second = first + 1; second < 60; second++) begin
          if (window.seen[first] && window.seen[second] &&
              window_pixel(window.wave_x, window.wave_y, first) == window_pixel(window.wave_x, window.wave_y, second) &&
              !raced(window_pixel(window.wave_x, window.wave_y, first), window.accept_edge, edge_number)) begin
            duplicate_checks++;
            if (window.value[first] !== window.value[second]) begin
              report_error($sformatf("%s edge %0d: wave (%0d,%0d) tag %h accepted at edge %0d: indices %0d and %0d name pixel (%0d,%0d) but carry %h (beat at edge %0d) and %h (beat at edge %0d)",
                                     name, edge_number, window.wave_x, window.wave_y, window.tag, window.accept_edge, first, second,
                                     window_pixel_x(window.wave_x, first), window_pixel_y(window.wave_y, first),
                                     window.value[first], window.index_edge[first], window.value[second], window.index_edge[second]),
                           "clamped lanes differ");
            end
          end
        end
      end

      window.last_beat_edge = edge_number;
      void'(pending.pop_front());
      completed.push_back(window);
      windows_completed++;
      head_ready_cycles = 0;
      fold(edge_number);
    endfunction

    // Writes at or before the oldest open load are folded into the base value
    function void fold(longint now_edge);
      longint horizon;
      horizon = now_edge;
      if (pending.size() > 0) begin
        horizon = pending[0].accept_edge;
      end
      for (int pixel = 0; pixel < 1024; pixel++) begin
        while (history[pixel].size() > 0 && history[pixel][0].accept_edge <= horizon) begin
          base_value[pixel] = history[pixel][0].value;
          base_known[pixel] = 1;
          void'(history[pixel].pop_front());
        end
      end
    endfunction

    // The oldest window must finish within window_limit_cycles of halo ready
    function void watch(longint edge_number, logic ready);
      if (pending.size() == 0) begin
        head_ready_cycles = 0;
        return;
      end
      if (ready === 1'b1) begin
        head_ready_cycles++;
      end
      if (!pending[0].timed_out && head_ready_cycles > window_limit_cycles) begin
        pending[0].timed_out = 1;
        report_error($sformatf("%s edge %0d: window tag %h (wave (%0d,%0d), accepted at edge %0d) not finished after %0d cycles with halo ready as the oldest, %0d indices seen",
                               name, edge_number, pending[0].tag, pending[0].wave_x, pending[0].wave_y, pending[0].accept_edge,
                               window_limit_cycles, pending[0].indices_seen));
      end
    endfunction

    function void summary();
      $display("SCOREBOARD %s: writes %0d loads %0d windows %0d beats %0d pixels %0d unknown %0d duplicates %0d same-edge %0d close %0d between new %0d old %0d dropped %0d",
               name, writes_accepted, loads_accepted, windows_completed, beats_checked, pixels_checked, pixels_unknown,
               duplicate_checks, same_edge_hits, close_write_checks, between_new_values, between_old_values, windows_dropped);
    endfunction
  endclass

  // Write sender of one core link
  class write_agent;
    string          name;
    write_request_t queue [$];
    bit             offering;
    write_request_t offer;
    longint         offer_edge;
    int             gap_left;
    bit             check_wait;
    int             wait_limit;
    longint         accepted;
    int             longest_wait;
    longint         waits_checked;

    function new(string name);
      this.name = name;
      this.offering = 0;
      this.offer = '{quad: '0, mask: '0, data: '0, gap: 0};
      this.offer_edge = 0;
      this.gap_left = 0;
      this.check_wait = 1;
      this.wait_limit = 4;
      this.accepted = 0;
      this.longest_wait = 0;
      this.waits_checked = 0;
    endfunction

    function void flush();
      queue.delete();
      offering = 0;
      gap_left = 0;
    endfunction

    function int busy();
      return (queue.size() > 0 || offering) ? 1 : 0;
    endfunction

    function void push(logic [6:0] quad, logic [7:0] mask, logic [511:0] data, int gap);
      write_request_t request;
      request.quad = quad;
      request.mask = mask;
      request.data = data;
      request.gap = gap;
      queue.push_back(request);
    endfunction

    // Called before edge next_edge
    function void drive(longint next_edge, output logic valid, output logic [6:0] quad, output logic [7:0] mask,
                        output logic [511:0] data);
      if (!offering && queue.size() > 0) begin
        if (gap_left == 0 && queue[0].gap > 0) begin
          gap_left = queue[0].gap;
          queue[0].gap = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          offer = queue.pop_front();
          offering = 1;
          offer_edge = next_edge;
        end
      end
      valid = offering;
      quad = offering ? offer.quad : 7'($urandom);
      mask = offering ? offer.mask : 8'($urandom);
      data = offering ? offer.data : {16{$urandom}};
    endfunction

    // Returns 1 when the offer is transferred at edge_number
    function bit sample(longint edge_number, logic ready);
      if (!offering) begin
        return 0;
      end
      if (ready === 1'b1) begin
        int waited;
        waited = int'(edge_number - offer_edge);
        if (check_wait) begin
          waits_checked++;
          if (waited > longest_wait) begin
            longest_wait = waited;
          end
          if (waited > wait_limit) begin
            report_error($sformatf("%s edge %0d: write to quad %0d offered from edge %0d accepted after %0d cycles, limit %0d",
                                   name, edge_number, offer.quad, offer_edge, waited, wait_limit));
          end
        end
        offering = 0;
        accepted++;
        return 1;
      end
      if (check_wait && edge_number - offer_edge > wait_limit && edge_number - offer_edge == wait_limit + 1) begin
        report_error($sformatf("%s edge %0d: write to quad %0d offered from edge %0d not accepted within %0d cycles",
                               name, edge_number, offer.quad, offer_edge, wait_limit));
      end
      return 0;
    endfunction

    // Restart the wait count after a period in which writes may legally wait
    function void restart_wait(longint next_edge);
      offer_edge = next_edge;
    endfunction
  endclass

  // Halo receiver of one core link
  class halo_agent;
    string          name;
    halo_scoreboard board;
    int             ready_percent;
    bit             holding;
    logic [511:0]   held_data;
    logic [7:0]     held_lane_valid;
    logic [47:0]    held_lane_index;
    logic [7:0]     held_tag;
    logic           held_last;
    longint         held_beats;

    function new(string name, halo_scoreboard board);
      this.name = name;
      this.board = board;
      this.ready_percent = 100;
      this.holding = 0;
      this.held_data = '0;
      this.held_lane_valid = '0;
      this.held_lane_index = '0;
      this.held_tag = '0;
      this.held_last = 0;
      this.held_beats = 0;
    endfunction

    function logic drive_ready();
      if (ready_percent >= 100) begin
        return 1'b1;
      end
      if (ready_percent <= 0) begin
        return 1'b0;
      end
      return ($urandom_range(99) < ready_percent) ? 1'b1 : 1'b0;
    endfunction

    function void forget();
      holding = 0;
    endfunction

    // Returns 1 when a beat is transferred at edge_number
    function bit sample(longint edge_number, logic valid, logic ready, logic [511:0] data, logic [7:0] lane_valid,
                        logic [47:0] lane_index, logic [7:0] tag, logic last);
      bit fire;
      if ($isunknown(valid)) begin
        report_error($sformatf("%s edge %0d: halo valid unknown", name, edge_number));
        return 0;
      end
      if (holding) begin
        if (valid !== 1'b1) begin
          report_error($sformatf("%s edge %0d: halo valid dropped before its transfer", name, edge_number));
        end else if (data !== held_data || lane_valid !== held_lane_valid || lane_index !== held_lane_index ||
                     tag !== held_tag || last !== held_last) begin
          report_error($sformatf("%s edge %0d: halo payload changed while held", name, edge_number));
        end
      end
      fire = (valid === 1'b1 && ready === 1'b1);
      if (fire) begin
        board.beat(edge_number, data, lane_valid, lane_index, tag, last);
      end
      holding = (valid === 1'b1 && ready !== 1'b1);
      if (holding) begin
        held_beats++;
      end
      held_data = data;
      held_lane_valid = lane_valid;
      held_lane_index = lane_index;
      held_tag = tag;
      held_last = last;
      return fire;
    endfunction
  endclass

  // Random tile contents, written as 128 full quads
  function automatic logic [511:0] random_quad_data();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic void fill_tile(write_agent writer);
    for (int quad = 0; quad < 128; quad++) begin
      writer.push(7'(quad), 8'hFF, random_quad_data(), 0);
    end
  endfunction

endpackage
