// Conflict scheduler. The pixel queue holds the oldest LOOKAHEAD pending requests of the
// current window. Each cycle a request issues when every older request for its bank names
// the same word, its bank is not taken by a write, and fewer than eight requests before it
// issue; losers move up in order and the address generator refills the tail. The next
// stage ranks the issued requests by window index into lanes and forms the bank reads.
module hlu_slice_scheduler
  import hlu_slice_pkg::*;
#(
  parameter int LOOKAHEAD = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             request_valid,
  input  logic [1:0]       request_wait,
  output logic             request_take,

  input  pixel_request_t [LOOKAHEAD-1:0] first_request,
  input  pixel_request_t [LANES-1:0]     stream_request,
  input  logic [LANES-1:0] stream_valid,
  input  logic [7:0]       window_tag,
  output logic [3:0]       issue_count,

  input  logic             swap,
  input  logic             output_gate,
  input  logic [BANKS-1:0] write_busy,
  output logic             read_blocked,

  output logic [BANKS-1:0] read_enable,
  output logic [6:0]       read_word [BANKS],

  output logic             beat_valid,
  output logic [7:0]       beat_tag,
  output logic             beat_last,
  output logic [LANES-1:0] lane_valid,
  output logic [2:0]       lane_bank [LANES],
  output logic [2:0]       lane_row [LANES],
  output logic [3:0]       lane_column [LANES],

  output logic             empty
);

  // pixel queue
  logic                 window_valid;
  logic [1:0]           window_wait;
  logic [LOOKAHEAD-1:0] slot_valid;
  pixel_request_t [LOOKAHEAD-1:0] slot;

  // issue
  logic                 active;
  logic [LOOKAHEAD-1:0] eligible;
  logic [LOOKAHEAD-1:0] issued;
  logic [LOOKAHEAD-1:0] kept;
  logic [4:0]           eligible_before [LOOKAHEAD];
  logic [4:0]           eligible_total;
  logic                 any_issued;
  logic                 finished;
  logic [6:0]           bank_word [BANKS];

  // queue update
  pixel_request_t [LOOKAHEAD-1:0] next_slot;
  logic [LOOKAHEAD-1:0] next_valid;
  logic                 queue_enable;
  logic                 queue_clock;

  // schedule register
  logic                 schedule_valid;
  logic [LOOKAHEAD-1:0] schedule_issued;
  logic [2:0]           schedule_bank [LOOKAHEAD];
  logic [2:0]           schedule_row [LOOKAHEAD];
  logic [3:0]           schedule_column [LOOKAHEAD];
  logic [6:0]           schedule_word [BANKS];
  logic [7:0]           schedule_tag;
  logic                 schedule_last;
  logic                 schedule_clock;

  // lane ranking
  logic [4:0]           rank [LOOKAHEAD];
  logic [LANES-1:0]     next_lane_valid;
  logic [2:0]           next_lane_bank [LANES];
  logic [2:0]           next_lane_row [LANES];
  logic [3:0]           next_lane_column [LANES];
  logic                 lane_clock;

  // issue rule
  assign active = window_valid & (window_wait == 2'd0) & output_gate;

  always_comb begin
    logic conflict;
    logic blocked;
    blocked = 1'b0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      conflict = 1'b0;
      for (int j = 0; j < i; j++) begin
        conflict = conflict | ((slot[j].bank == slot[i].bank) & (slot[j].word != slot[i].word));
      end
      eligible[i] = active & slot_valid[i] & ~write_busy[slot[i].bank] & ~conflict;
      blocked = blocked | (active & slot_valid[i] & write_busy[slot[i].bank]);
    end
    read_blocked = blocked;
  end

  // at most eight lanes, shared reads included; the limit binds only beyond eight slots
  for (genvar i = 0; i < LOOKAHEAD; i++) begin : gen_before
    assign eligible_before[i] = count_ones(16'(eligible & LOOKAHEAD'((1 << i) - 1)));
  end

  assign eligible_total = count_ones(16'(eligible));

  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (LOOKAHEAD > LANES) begin
        issued[i] = eligible[i] & (eligible_before[i] < 5'(LANES));
      end else begin
        issued[i] = eligible[i];
      end
    end
  end

  assign kept = slot_valid & ~issued;
  assign issue_count = (LOOKAHEAD > LANES && eligible_total >= 5'(LANES)) ? 4'(LANES) : eligible_total[3:0];
  assign any_issued = |eligible;
  assign finished = window_valid & ~(|kept) & ~stream_valid[0];
  assign request_take = request_valid & (~window_valid | finished);

  // word read in each bank: that of the oldest request for the bank
  always_comb begin
    logic [6:0] word;
    logic       older_match;
    for (int b = 0; b < BANKS; b++) begin
      word = 7'd0;
      older_match = 1'b0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (slot[i].bank == 3'(b) && !older_match) begin
          word = word | slot[i].word;
        end
        older_match = older_match | (slot[i].bank == 3'(b));
      end
      bank_word[b] = word;
    end
  end

  // compaction and refill
  always_comb begin
    pixel_request_t entry;
    logic           entry_valid;
    for (int j = 0; j < LOOKAHEAD; j++) begin
      entry = '0;
      entry_valid = 1'b0;
      // a request that stays moves up by the number issued before it
      for (int s = j; s < LOOKAHEAD; s++) begin
        if (s - j < LANES) begin
          if (slot_valid[s] && !eligible[s] && eligible_before[s] == 5'(s - j)) begin
            entry = entry | slot[s];
            entry_valid = 1'b1;
          end
        end
        if (s - j == LANES) begin
          if (slot_valid[s] && eligible_before[s] >= 5'(LANES)) begin
            entry = entry | slot[s];
            entry_valid = 1'b1;
          end
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (LOOKAHEAD - j + k <= LANES) begin
          if (stream_valid[k] && issue_count == 4'(LOOKAHEAD - j + k)) begin
            entry = entry | stream_request[k];
            entry_valid = 1'b1;
          end
        end
      end
      if (request_take) begin
        entry = first_request[j];
        entry_valid = 1'b1;
      end
      next_slot[j] = entry;
      next_valid[j] = entry_valid;
    end
  end

  assign queue_enable = any_issued | request_take;

  hlu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    slot <= next_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      window_valid <= 1'b0;
      window_wait <= 2'd0;
      schedule_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      window_valid <= request_take | (window_valid & ~finished);
      window_wait <= request_take ? request_wait : after_swap(window_wait, swap);
      schedule_valid <= any_issued;
      beat_valid <= schedule_valid;
    end
  end

  // schedule register
  hlu_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (any_issued),
    .test_enable (scan_en),
    .gated_clk   (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    schedule_issued <= issued;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      schedule_bank[i] <= slot[i].bank;
      schedule_row[i] <= slot[i].row;
      schedule_column[i] <= slot[i].column;
    end
    for (int b = 0; b < BANKS; b++) begin
      schedule_word[b] <= bank_word[b];
    end
    schedule_tag <= window_tag;
    schedule_last <= finished;
  end

  // bank reads
  always_comb begin
    logic used;
    for (int b = 0; b < BANKS; b++) begin
      used = 1'b0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        used = used | (schedule_issued[i] & (schedule_bank[i] == 3'(b)));
      end
      read_enable[b] = used & schedule_valid;
      read_word[b] = schedule_word[b];
    end
  end

  // lane of an issued request: issued requests with a smaller window index. Within one
  // row pair the queue order is column first, so a second-row request precedes in the
  // queue but follows in index every first-row request of a later column.
  always_comb begin
    logic [15:0] ahead;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      ahead = '0;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        if (j < i) begin
          ahead[j] = schedule_issued[j] & ~(schedule_row[j][2:1] == schedule_row[i][2:1] && schedule_row[j][0] && !schedule_row[i][0]);
        end
        if (j > i) begin
          ahead[j] = schedule_issued[j] & (schedule_row[j][2:1] == schedule_row[i][2:1] && !schedule_row[j][0] && schedule_row[i][0]);
        end
      end
      rank[i] = count_ones(ahead);
    end
  end

  always_comb begin
    logic       used;
    logic [2:0] bank;
    logic [2:0] row;
    logic [3:0] column;
    for (int k = 0; k < LANES; k++) begin
      used = 1'b0;
      bank = 3'd0;
      row = 3'd0;
      column = 4'd0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (schedule_issued[i] && rank[i] == 5'(k)) begin
          used = 1'b1;
          bank = bank | schedule_bank[i];
          row = row | schedule_row[i];
          column = column | schedule_column[i];
        end
      end
      next_lane_valid[k] = used;
      next_lane_bank[k] = bank;
      next_lane_row[k] = row;
      next_lane_column[k] = column;
    end
  end

  // lane descriptor, alongside the bank input register
  hlu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (schedule_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_valid <= next_lane_valid;
    for (int k = 0; k < LANES; k++) begin
      lane_bank[k] <= next_lane_bank[k];
      lane_row[k] <= next_lane_row[k];
      lane_column[k] <= next_lane_column[k];
    end
    beat_tag <= schedule_tag;
    beat_last <= schedule_last;
  end

  assign empty = ~window_valid & ~schedule_valid & ~beat_valid;

endmodule
