// Sizes, request format and tile geometry shared by the loader slice units.
package hlu_slice_pkg;

  localparam int BANKS = 8;
  localparam int LANES = 8;
  localparam int REGIONS = 64;
  localparam int WINDOW_REQUESTS = 60;
  localparam int PAIR_REQUESTS = 20;

  typedef struct packed {
    logic [2:0] bank;
    logic [6:0] word;
    logic [2:0] row;
    logic [3:0] column;
  } pixel_request_t;

  // coordinate from origin + offset, where the sum runs one above the pixel (0 to 33)
  function automatic logic [4:0] clamp_coordinate(input logic [5:0] sum);
    logic [4:0] coordinate;
    coordinate = sum[4:0] - 5'd1;
    if (sum == 6'd0) begin
      coordinate = 5'd0;
    end
    if (sum > 6'd32) begin
      coordinate = 5'd31;
    end
    return coordinate;
  endfunction

  function automatic pixel_request_t window_pixel(
    input logic [1:0] wave_x,
    input logic [2:0] wave_y,
    input logic [2:0] row,
    input logic [3:0] column
  );
    logic [4:0] x;
    logic [4:0] y;
    pixel_request_t request;
    x = clamp_coordinate({1'b0, wave_x, 3'b000} + {2'b00, column});
    y = clamp_coordinate({1'b0, wave_y, 2'b00} + {3'b000, row});
    request.bank = {y[0], x[1:0]};
    request.word = {y[4:1], x[4:2]};
    request.row = row;
    request.column = column;
    return request;
  endfunction

  // request at an emission position: row pairs, column by column, top row first
  function automatic pixel_request_t emitted_pixel(
    input logic [1:0] wave_x,
    input logic [2:0] wave_y,
    input logic [5:0] position
  );
    logic [1:0] pair;
    logic [4:0] offset;
    pair = 2'd0;
    if (position >= 6'(PAIR_REQUESTS)) begin
      pair = 2'd1;
    end
    if (position >= 6'(2 * PAIR_REQUESTS)) begin
      pair = 2'd2;
    end
    offset = 5'(position - 6'(PAIR_REQUESTS) * {4'd0, pair});
    return window_pixel(wave_x, wave_y, {pair, offset[0]}, offset[4:1]);
  endfunction

  // 4x4-pixel regions that a window touches
  function automatic logic [REGIONS-1:0] window_regions(
    input logic [1:0] wave_x,
    input logic [2:0] wave_y
  );
    logic [9:0] column_span;
    logic [9:0] row_span;
    logic [REGIONS-1:0] regions;
    column_span = 10'b00_0000_1111 << {wave_x, 1'b0};
    row_span = 10'b00_0000_0111 << wave_y;
    for (int region_row = 0; region_row < 8; region_row++) begin
      for (int region_column = 0; region_column < 8; region_column++) begin
        regions[8 * region_row + region_column] = row_span[region_row + 1] & column_span[region_column + 1];
      end
    end
    return regions;
  endfunction

  // set bits of a vector, summed as a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] partial [16];
    for (int i = 0; i < 16; i++) begin
      partial[i] = {4'd0, bits[i]};
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i + span < 16; i = i + 2 * span) begin
        partial[i] = partial[i] + partial[i + span];
      end
    end
    return partial[0];
  endfunction

  function automatic logic [1:0] after_swap(input logic [1:0] wait_count, input logic swap);
    logic [1:0] count;
    count = wait_count;
    if (swap && wait_count != 2'd0) begin
      count = wait_count - 2'd1;
    end
    return count;
  endfunction

endpackage
