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

  function automatic int window_bank(int wave_x, int wave_y, int index);
    return 4 * (window_pixel_y(wave_y, index) % 2) + (window_pixel_x(wave_x, index) % 4);
  endfunction

  // Window index at each position of the generator's order: row pairs, column by column, top row first
  function automatic int emitted_index(int position);
    int pair;
    int offset;
    pair = position / 20;
    offset = position % 20;
    return 10 * (2 * pair + offset % 2) + offset / 2;
  endfunction

  // A quad whose region the window does not touch, so that no write holds the load
  function automatic int quad_outside(int x, int y);
    bit touched [64];
    int quad;
    for (int region = 0; region < 64; region++) begin
      touched[region] = 0;
    end
    for (int index = 0; index < 60; index++) begin
      touched[8 * (window_pixel_y(y, index) / 4) + window_pixel_x(x, index) / 4] = 1;
    end
    do begin
      quad = $urandom_range(127);
    end while (touched[8 * (quad / 16) + quad % 8]);
    return quad;
  endfunction

  function automatic bit window_touches_quad(int x, int y, int quad);
    for (int index = 0; index < 60; index++) begin
      if (8 * (window_pixel_y(y, index) / 4) + window_pixel_x(x, index) / 4 == 8 * (quad / 16) + quad % 8) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Look-ahead values that trial synthesis may choose
  localparam int LOOKAHEAD_LOW = 8;
  localparam int LOOKAHEAD_HIGH = 16;

  // Beats of a window with no write and no back-pressure, by the plan's rule: of the oldest
  // pending requests, one issues when every older one for its bank names the same word, at most
  // eight a beat, and the rest wait in order
  function automatic void planned_beats(int wave_x, int wave_y, int lookahead, ref logic [59:0] beats [$]);
    int pending [$];
    beats.delete();
    for (int position = 0; position < 60; position++) begin
      pending.push_back(emitted_index(position));
    end
    while (pending.size() > 0) begin
      logic [59:0] beat;
      int          bank_word [8];
      bit          bank_taken [8];
      bit          bank_mixed [8];
      int          kept [$];
      int          lanes;
      beat = '0;
      lanes = 0;
      for (int bank = 0; bank < 8; bank++) begin
        bank_taken[bank] = 0;
        bank_mixed[bank] = 0;
        bank_word[bank] = -1;
      end
      foreach (pending[position]) begin
        int index;
        int bank;
        int word;
        bit eligible;
        index = pending[position];
        bank = window_bank(wave_x, wave_y, index);
        word = window_quad(wave_x, wave_y, index);
        eligible = 0;
        if (position < lookahead) begin
          if (!bank_taken[bank]) begin
            bank_taken[bank] = 1;
            bank_word[bank] = word;
          end else if (bank_word[bank] != word) begin
            bank_mixed[bank] = 1;
          end
          eligible = !bank_mixed[bank];
        end
        if (eligible && lanes < 8) begin
          beat[index] = 1'b1;
          lanes++;
        end else begin
          kept.push_back(index);
        end
      end
      beats.push_back(beat);
      pending = kept;
    end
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

  // Result of a macro after the given operations, with the faults of hlu_fault_pkg on its reads.
  // A word always holds one background bit repeated, so what a read returns depends only on its
  // address and that bit; both words are worked out once per address, applying the macro's faults
  // in the order of the fault list as the SRAM model does.
  function automatic bist_result_t march_expected(int macro, ref march_operation_t operations[$]);
    bist_result_t result;
    logic        background [128];
    bit          known [128];
    logic [63:0] faulty [128][2];
    int          faults_at [128][$];
    result.fail = 0;
    result.address = 0;
    result.count = 0;
    foreach (hlu_fault_pkg::faults[number]) begin
      if (hlu_fault_pkg::faults[number].macro == macro) begin
        for (int address = 0; address < 128; address++) begin
          if (hlu_fault_pkg::faults[number].address == address || hlu_fault_pkg::faults[number].address == -1) begin
            faults_at[address].push_back(number);
          end
        end
      end
    end
    for (int address = 0; address < 128; address++) begin
      background[address] = 1'b0;
      known[address] = 0;
      for (int data = 0; data < 2; data++) begin
        logic [63:0] word;
        word = {64{1'(data)}};
        foreach (faults_at[address][position]) begin
          hlu_fault_pkg::fault_t fault;
          fault = hlu_fault_pkg::faults[faults_at[address][position]];
          case (fault.kind)
            hlu_fault_pkg::STUCK_AT_0: word[fault.bit_index] = 1'b0;
            hlu_fault_pkg::STUCK_AT_1: word[fault.bit_index] = 1'b1;
            default:                   word[fault.bit_index] = ~word[fault.bit_index];
          endcase
        end
        faulty[address][data] = word;
      end
    end

    foreach (operations[position]) begin
      int address;
      address = int'(operations[position].address);
      if (operations[position].write) begin
        background[address] = operations[position].data;
        known[address] = 1;
      end else begin
        if (!known[address]) begin
          report_error($sformatf("march reference reads word %0d before writing it", address));
        end
        if (faulty[address][int'(background[address])] !== {64{operations[position].data}}) begin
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

  // Three fault plans over the macros, by a role that each slice gives its banks in a different
  // order. In plan 0 every macro fails: roles 0 to 3 saturate, 4 to 7 fail a few reads at scattered
  // first addresses, so that every address bit is seen at 0 and at 1. Plan 1 fails the roles of odd
  // bit parity and plan 2 those of even parity, so that each select bit picks a failing and a
  // passing bank, and every role saturates in one of the plans.
  function automatic int plan_role(int macro);
    return (macro % 8 + macro / 8) % 8;
  endfunction

  function automatic bit plan_fails(int plan, int macro);
    int role;
    role = plan_role(macro);
    if (plan == 0) begin
      return 1;
    end
    return (plan == 1) ? ($countones(role) % 2 == 1) : ($countones(role) % 2 == 0);
  endfunction

  function automatic bit plan_saturates(int plan, int macro);
    int role;
    role = plan_role(macro);
    case (plan)
      0: return role < 4;
      1: return role == 1 || role == 4 || role == 7;
      default: return role == 5 || role == 6;
    endcase
  endfunction

  function automatic void add_fault_range(int macro, int first, int last, int bit_index, hlu_fault_pkg::fault_kind_t kind);
    for (int address = first; address <= last; address++) begin
      hlu_fault_pkg::add_fault(macro, address, bit_index, kind);
    end
  endfunction

  function automatic void add_plan_faults(int plan, int macro);
    int bit_index;
    bit_index = (7 * macro + 3 + 11 * plan) % 64;
    if (!plan_fails(plan, macro)) begin
      return;
    end
    case (plan * 8 + plan_role(macro))
      0: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::INVERTED);
      1: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::STUCK_AT_1);
      2: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::STUCK_AT_0);
      3: add_fault_range(macro, 64, 127, bit_index, hlu_fault_pkg::INVERTED);
      4: hlu_fault_pkg::add_fault(macro, 7'h55, bit_index, hlu_fault_pkg::STUCK_AT_0);
      5: hlu_fault_pkg::add_fault(macro, 7'h2A, bit_index, hlu_fault_pkg::STUCK_AT_1);
      6: begin
        hlu_fault_pkg::add_fault(macro, 7'h7F, bit_index, hlu_fault_pkg::INVERTED);
        hlu_fault_pkg::add_fault(macro, 7'h13, (bit_index + 9) % 64, hlu_fault_pkg::STUCK_AT_1);
      end
      7: begin
        hlu_fault_pkg::add_fault(macro, 7'h6A, bit_index, hlu_fault_pkg::INVERTED);
        hlu_fault_pkg::add_fault(macro, 7'h15, bit_index, hlu_fault_pkg::INVERTED);
      end
      9: add_fault_range(macro, 32, 95, bit_index, hlu_fault_pkg::INVERTED);
      10: add_fault_range(macro, 96, 127, bit_index, hlu_fault_pkg::STUCK_AT_1);
      12: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::INVERTED);
      15: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::STUCK_AT_0);
      16: hlu_fault_pkg::add_fault(macro, 7'h4B, bit_index, hlu_fault_pkg::STUCK_AT_0);
      19: hlu_fault_pkg::add_fault(macro, 7'h34, bit_index, hlu_fault_pkg::STUCK_AT_1);
      21: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::INVERTED);
      default: hlu_fault_pkg::add_fault(macro, -1, bit_index, hlu_fault_pkg::STUCK_AT_1);
    endcase
  endfunction

  // The plan's intent, held against the March reference
  function automatic void check_plan(int plan, int macro, bist_result_t result);
    if (result.fail != plan_fails(plan, macro) || (result.count == 255) != plan_saturates(plan, macro)) begin
      report_error($sformatf("fault plan %0d: macro %0d gives fail %0d count %0d in the March reference, planned fail %0d saturated %0d",
                             plan, macro, result.fail, result.count, plan_fails(plan, macro), plan_saturates(plan, macro)));
    end
  endfunction

  // Results of a second test that was not cleared: the first failure stays, counts add and saturate
  function automatic bist_result_t accumulated(bist_result_t first, bist_result_t second);
    bist_result_t result;
    result.fail = first.fail | second.fail;
    result.address = first.fail ? first.address : second.address;
    result.count = (first.count + second.count > 255) ? 255 : first.count + second.count;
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
    bit          isolated;
    logic [59:0] carried [$];
    longint      carried_edge [$];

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
      this.isolated = 0;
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
    longint         last_disturbance_edge;
    int             fixed_latency;
    longint         learned_latency;
    bit             latency_check;
    bit [LOOKAHEAD_HIGH:LOOKAHEAD_LOW] lookahead_candidates;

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
    longint schedule_checks;
    longint latency_checks;

    function new(string name);
      this.name = name;
      this.window_limit_cycles = 400;
      this.head_ready_cycles = 0;
      this.last_disturbance_edge = -100;
      this.fixed_latency = -1;
      this.learned_latency = -1;
      this.latency_check = 1;
      this.lookahead_candidates = '1;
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
      schedule_checks = 0;
      latency_checks = 0;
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
      last_disturbance_edge = edge_number;
    endfunction

    // A write or a held beat changes the schedule of the windows around it
    function void disturbed(longint edge_number);
      last_disturbance_edge = edge_number;
    endfunction

    function bit undisturbed(window_record window);
      return (last_disturbance_edge < window.accept_edge - 10) ? 1 : 0;
    endfunction

    function void load_accepted(longint edge_number, int wave_x, int wave_y, logic [7:0] tag);
      window_record window;
      window = new(wave_x, wave_y, tag, edge_number);
      window.isolated = (pending.size() == 0) ? 1 : 0;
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

      record_beat(window, edge_number, lane_valid, lane_index);

      window.beats++;
      if (window.first_beat_edge < 0) begin
        window.first_beat_edge = edge_number;
        check_latency(window, edge_number);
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

    function void record_beat(window_record window, longint edge_number, logic [7:0] lane_valid, logic [47:0] lane_index);
      logic [59:0] carried;
      carried = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_valid[lane] === 1'b1 && lane_index[6*lane +: 6] < 60) begin
          carried[lane_index[6*lane +: 6]] = 1'b1;
        end
      end
      window.carried.push_back(carried);
      window.carried_edge.push_back(edge_number);
    endfunction

    // Without writes or back-pressure, every window's beats follow the plan's rule for one
    // look-ahead, which trial synthesis sets from 8 to 16; it must be the same for all windows
    function void check_schedule(window_record window, longint edge_number);
      bit [LOOKAHEAD_HIGH:LOOKAHEAD_LOW] matching;
      logic [59:0] planned [$];
      int first_candidate;
      if (!undisturbed(window)) begin
        return;
      end
      schedule_checks++;
      matching = '0;
      first_candidate = -1;
      for (int lookahead = LOOKAHEAD_LOW; lookahead <= LOOKAHEAD_HIGH; lookahead++) begin
        if (lookahead_candidates[lookahead]) begin
          planned_beats(window.wave_x, window.wave_y, lookahead, planned);
          if (first_candidate < 0) begin
            first_candidate = lookahead;
          end
          if (planned.size() == window.carried.size()) begin
            matching[lookahead] = 1'b1;
            foreach (planned[beat_number]) begin
              if (planned[beat_number] !== window.carried[beat_number]) begin
                matching[lookahead] = 1'b0;
              end
            end
          end
        end
      end
      if (matching == '0) begin
        planned_beats(window.wave_x, window.wave_y, first_candidate, planned);
        report_error($sformatf("%s edge %0d: wave (%0d,%0d) tag %h without contention: %0d beats that no look-ahead left (%b over 16 to 8) gives",
                               name, edge_number, window.wave_x, window.wave_y, window.tag, window.carried.size(),
                               lookahead_candidates), "schedule");
        foreach (window.carried[beat_number]) begin
          $display("  beat %0d carries %h, look-ahead %0d gives %h", beat_number + 1, window.carried[beat_number], first_candidate,
                   (beat_number < planned.size()) ? planned[beat_number] : 60'd0);
        end
      end else begin
        lookahead_candidates = matching;
      end
    endfunction

    function int lookahead_seen();
      for (int lookahead = LOOKAHEAD_LOW; lookahead <= LOOKAHEAD_HIGH; lookahead++) begin
        if (lookahead_candidates[lookahead]) begin
          return lookahead;
        end
      end
      return -1;
    endfunction

    // A window on an idle slice, with no write near it, always takes the same latency
    function void check_latency(window_record window, longint edge_number);
      longint latency;
      if (!latency_check || !window.isolated || !undisturbed(window)) begin
        return;
      end
      latency = edge_number - window.accept_edge;
      latency_checks++;
      if (fixed_latency >= 0 && latency != fixed_latency) begin
        report_error($sformatf("%s edge %0d: uncontended wave (%0d,%0d) tag %h accepted at edge %0d: first beat after %0d cycles, expected %0d",
                               name, edge_number, window.wave_x, window.wave_y, window.tag, window.accept_edge, latency,
                               fixed_latency), "latency");
      end else if (fixed_latency < 0 && learned_latency >= 0 && latency != learned_latency) begin
        report_error($sformatf("%s edge %0d: uncontended wave (%0d,%0d) tag %h accepted at edge %0d: first beat after %0d cycles, other such waves %0d",
                               name, edge_number, window.wave_x, window.wave_y, window.tag, window.accept_edge, latency,
                               learned_latency), "latency");
      end else if (fixed_latency < 0 && learned_latency < 0) begin
        learned_latency = latency;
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
      check_schedule(window, edge_number);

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
      $display("SCOREBOARD %s: writes %0d loads %0d windows %0d beats %0d pixels %0d unknown %0d duplicates %0d same-edge %0d close %0d between new %0d old %0d dropped %0d schedule %0d latency %0d",
               name, writes_accepted, loads_accepted, windows_completed, beats_checked, pixels_checked, pixels_unknown,
               duplicate_checks, same_edge_hits, close_write_checks, between_new_values, between_old_values, windows_dropped,
               schedule_checks, latency_checks);
      $display("SCOREBOARD %s: look-ahead values that fit every uncontended window %b (16 down to 8), smallest %0d; latency of isolated windows %0d",
               name, lookahead_candidates, lookahead_seen(), (fixed_latency >= 0) ? longint'(fixed_latency) : learned_latency);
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
    bit             payload_known;
    longint         idle_payload_checks;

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
      this.payload_known = 0;
      this.idle_payload_checks = 0;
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
      payload_known = 0;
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
      // The output register loads only with a beat, so the payload stays put while none is offered
      if (valid === 1'b0 && payload_known) begin
        idle_payload_checks++;
        if (data !== held_data || lane_valid !== held_lane_valid || lane_index !== held_lane_index || tag !== held_tag ||
            last !== held_last) begin
          report_error($sformatf("%s edge %0d: halo payload changed with no beat offered", name, edge_number), "idle payload");
        end
      end
      payload_known = 1;

      fire = (valid === 1'b1 && ready === 1'b1);
      if (fire) begin
        board.beat(edge_number, data, lane_valid, lane_index, tag, last);
      end
      holding = (valid === 1'b1 && ready !== 1'b1);
      if (holding) begin
        held_beats++;
        board.disturbed(edge_number);
      end
      held_data = data;
      held_lane_valid = lane_valid;
      held_lane_index = lane_index;
      held_tag = tag;
      held_last = last;
      return fire;
    endfunction
  endclass

  // Cycle-by-cycle replay of the plan's write path, read turns and tracker around a few windows on
  // an otherwise idle slice, from what its ports showed. A write is marked one edge after its
  // acceptance into the phase then open, and is granted in the cycle after acceptance unless the load
  // has the turn; it lands three edges after its grant. When the granted write took a bank that a
  // request among the oldest pending ones of the active window wanted, the load gets the next cycle,
  // for which core_wr_ready drops while a write waits. A load checked against the tracker waits for
  // its swaps in the request register and then in the pixel queue, and issues in the first cycle
  // in which it is the current window with no swap owed; a beat issued in cycle c reaches the core
  // port at edge c + 6. The history starts on an empty write path with no load in flight.
  class slice_replay;
    string         name;
    int            lookahead;
    longint        first_edge;
    bit            ready_seen [$];
    bit            accepted [$];
    logic [7:0]    masks [$];
    logic [6:0]    quads [$];
    window_record  windows [$];
    longint        slice_accept [$];

    longint        ready_checks;
    longint        turns;
    longint        release_checks;
    longint        held_loads;
    longint        two_swap_loads;
    longint        closed_pair_waits;

    function new(string name);
      this.name = name;
      this.lookahead = LOOKAHEAD_LOW;
      ready_checks = 0;
      turns = 0;
      release_checks = 0;
      held_loads = 0;
      two_swap_loads = 0;
      closed_pair_waits = 0;
    endfunction

    function void start(longint first_edge);
      this.first_edge = first_edge;
      ready_seen.delete();
      accepted.delete();
      masks.delete();
      quads.delete();
      windows.delete();
      slice_accept.delete();
    endfunction

    // One sample per edge from first_edge on
    function void record(bit ready, bit accept, logic [7:0] mask, logic [6:0] quad);
      ready_seen.push_back(ready);
      accepted.push_back(accept);
      masks.push_back(mask);
      quads.push_back(quad);
    endfunction

    function void add_window(window_record window, longint slice_accept_edge);
      windows.push_back(window);
      slice_accept.push_back(slice_accept_edge);
    endfunction

    function bit touches(window_record window, logic [63:0] map);
      for (int index = 0; index < 60; index++) begin
        if (map[8 * (window_pixel_y(window.wave_y, index) / 4) + window_pixel_x(window.wave_x, index) / 4]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void replay();
      // write port and turns
      bit          port_valid;
      bit          port_marked;
      bit          port_phase;
      logic [7:0]  port_mask;
      logic [6:0]  port_quad;
      bit          read_turn;
      bit          grant;
      bit          blocked;
      longint      land_edge [$];
      bit          land_phase [$];
      // tracker
      bit          open;
      logic [63:0] map [2];
      int          count [2];
      // windows
      int          required [$];
      int          owed [$];
      longint      take_edge [$];
      longint      release_edge [$];
      longint      first_issue [$];
      longint      last_issue [$];
      logic [59:0] issued [$];
      int          next_beat [$];

      port_valid = 0;
      port_marked = 0;
      port_phase = 0;
      port_mask = '0;
      port_quad = '0;
      read_turn = 0;
      grant = 0;
      blocked = 0;
      open = 0;
      map[0] = '0;
      map[1] = '0;
      count[0] = 0;
      count[1] = 0;
      foreach (windows[number]) begin
        required.push_back(-1);
        owed.push_back(0);
        release_edge.push_back(-1);
        first_issue.push_back(-1);
        last_issue.push_back(windows[number].carried_edge[windows[number].carried_edge.size() - 1] - 6);
        issued.push_back('0);
        next_beat.push_back(0);
        take_edge.push_back(slice_accept[number] + 1);
        if (number > 0 && last_issue[number - 1] + 1 > take_edge[number]) begin
          take_edge[number] = last_issue[number - 1] + 1;
        end
      end

      foreach (ready_seen[position]) begin
        longint edge_number;
        bit     swap;
        bit     mark;
        bit     mark_phase;
        int     current;
        edge_number = first_edge + position;

        // core_wr_ready seen at this edge comes from the registers after the previous one
        if (position > 0) begin
          ready_checks++;
          if (ready_seen[position] !== !(port_valid & read_turn)) begin
            report_error($sformatf("%s edge %0d: core_wr_ready %b, the turn rule gives %b (write waiting %0d, load's turn %0d)", name,
                                   edge_number, ready_seen[position], !(port_valid & read_turn), port_valid, read_turn), "write turn");
          end
        end

        // tracker at this edge
        swap = (count[!open] == 0);
        mark = port_valid & !port_marked;
        mark_phase = open;
        if (grant) begin
          land_edge.push_back(edge_number + 2);
          land_phase.push_back(port_marked ? port_phase : open);
        end
        if (mark) begin
          count[mark_phase]++;
        end
        while (land_edge.size() > 0 && land_edge[0] == edge_number) begin
          count[land_phase[0]]--;
          void'(land_edge.pop_front());
          void'(land_phase.pop_front());
        end
        if (swap) begin
          map[!open] = '0;
        end
        if (mark) begin
          map[mark_phase][8 * (port_quad / 16) + port_quad % 8] = 1'b1;
        end
        if (swap) begin
          open = !open;
        end

        // swaps owed by loads already checked
        foreach (windows[number]) begin
          if (required[number] >= 0 && edge_number > slice_accept[number]) begin
            if (edge_number == slice_accept[number] + 1) begin
              owed[number] = required[number];
            end
            if (swap && owed[number] > 0) begin
              owed[number]--;
            end
          end
        end

        // write port and turn registers
        read_turn = grant & blocked;
        if (read_turn) begin
          turns++;
        end
        if (mark) begin
          port_phase = mark_phase;
        end
        port_marked = !accepted[position] & port_valid;
        port_valid = accepted[position] | (port_valid & !grant);
        if (accepted[position]) begin
          port_mask = masks[position];
          port_quad = quads[position];
        end

        // the cycle after the edge: checks of fresh loads, the current window and the grant
        foreach (windows[number]) begin
          if (slice_accept[number] == edge_number) begin
            logic [63:0] unmarked;
            unmarked = '0;
            if (port_valid && !port_marked) begin
              unmarked[8 * (port_quad / 16) + port_quad % 8] = 1'b1;
            end
            required[number] = touches(windows[number], map[open] | unmarked) ? 2 :
                               (touches(windows[number], map[!open]) ? 1 : 0);
            if (required[number] > 0) begin
              held_loads++;
            end
            if (required[number] == 2) begin
              two_swap_loads++;
            end
          end
          while (next_beat[number] < windows[number].carried.size() &&
                 windows[number].carried_edge[next_beat[number]] - 6 < edge_number) begin
            issued[number] = issued[number] | windows[number].carried[next_beat[number]];
            next_beat[number]++;
          end
        end
        current = -1;
        foreach (windows[number]) begin
          if (edge_number >= take_edge[number] && edge_number <= last_issue[number]) begin
            current = number;
          end
        end
        if (current >= 0 && owed[current] > 0 && count[!open] == 2) begin
          closed_pair_waits++;
        end
        grant = port_valid & !read_turn;
        if (current >= 0 && release_edge[current] < 0 && required[current] >= 0 && owed[current] == 0 &&
            edge_number > slice_accept[current]) begin
          release_edge[current] = edge_number;
        end

        // the active window: any request of the look-ahead not on a taken bank and with no older one
        // for its bank naming another word issues, and one on a taken bank gives the load the next turn
        blocked = 0;
        if (current >= 0 && release_edge[current] >= 0) begin
          int  looked;
          bit  any_issue;
          int  bank_word [8];
          bit  bank_mixed [8];
          for (int bank = 0; bank < 8; bank++) begin
            bank_word[bank] = -1;
            bank_mixed[bank] = 0;
          end
          looked = 0;
          any_issue = 0;
          for (int order = 0; order < 60 && looked < lookahead; order++) begin
            int index;
            int bank;
            int word;
            index = emitted_index(order);
            if (!issued[current][index]) begin
              looked++;
              bank = window_bank(windows[current].wave_x, windows[current].wave_y, index);
              word = window_quad(windows[current].wave_x, windows[current].wave_y, index);
              if (bank_word[bank] < 0) begin
                bank_word[bank] = word;
              end else if (bank_word[bank] != word) begin
                bank_mixed[bank] = 1;
              end
              if (grant && port_mask[bank]) begin
                blocked = 1;
              end else if (!bank_mixed[bank]) begin
                any_issue = 1;
              end
            end
          end
          if (any_issue && first_issue[current] < 0) begin
            first_issue[current] = edge_number;
            release_checks++;
            if (windows[current].first_beat_edge != edge_number + 6) begin
              report_error($sformatf("%s: wave (%0d,%0d) taken at edge %0d after %0d swaps owed: first beat at edge %0d, the tracker rule gives %0d",
                                     name, windows[current].wave_x, windows[current].wave_y, slice_accept[current],
                                     required[current], windows[current].first_beat_edge, edge_number + 6), "tracker");
            end
          end
        end
      end

      foreach (windows[number]) begin
        if (first_issue[number] < 0) begin
          report_error($sformatf("%s: wave (%0d,%0d) taken at edge %0d never released in the replay", name, windows[number].wave_x,
                                 windows[number].wave_y, slice_accept[number]), "tracker");
        end
      end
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
