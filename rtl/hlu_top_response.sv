// Response channel. Register data and error responses wait in packet order in
// a two-entry queue, MBIST results in a queue that the controller never
// overfills, and the output register at the port takes from both in turn
// when both have a packet. Results leave in the order they arrive, which
// is ascending macro order, so the macro number is a counter. The output
// register loads only while its valid is low, so disp_rsp_ready, which
// arrives late, reaches two flops only and a packet leaves at most every
// other cycle.
module hlu_top_response #(
  parameter int RESULT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // register data and errors from the decoder
  input  logic        response_push,
  input  logic        response_is_error,
  input  logic [3:0]  response_kind,
  input  logic [7:0]  response_field,
  input  logic [31:0] response_data,
  output logic        response_space,

  // MBIST results from the return spine
  input  logic        result_valid,
  input  logic [15:0] result_word,
  output logic        result_loaded,
  output logic        result_fail,
  output logic [5:0]  result_macro,
  output logic        result_sent,

  // dispatch response port
  output logic        disp_rsp_valid,
  input  logic        disp_rsp_ready,
  output logic [63:0] disp_rsp_data
);

  localparam logic [3:0] KIND_DATA = 4'd3;
  localparam logic [3:0] KIND_RESULT = 4'd4;
  localparam logic [3:0] KIND_ERROR = 4'd15;

  // error flag, offending kind, bits 59:52 and read data
  localparam int ENTRY_WIDTH = 45;

  // the result queue depth is a power of two, so its pointers wrap by themselves
  localparam int POINTER_WIDTH = $clog2(RESULT_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [1:0]               response_valid;
  logic [1:0]               response_valid_next;
  logic                     response_write_pointer;
  logic                     response_read_pointer;
  logic [ENTRY_WIDTH-1:0]   response_entry [2];
  logic [ENTRY_WIDTH-1:0]   response_head;
  logic                     response_pop;

  logic [POINTER_WIDTH-1:0] result_write_pointer;
  logic [POINTER_WIDTH-1:0] result_read_pointer;
  logic [COUNT_WIDTH-1:0]   result_count;
  logic [15:0]              result_entry [RESULT_DEPTH];
  logic [15:0]              result_head;
  logic                     result_available;

  logic                     output_free;
  logic                     take_result;
  logic                     load;
  logic                     prefer_result;
  logic                     output_is_result;
  logic                     output_clk;
  logic [63:38]             output_high;
  logic [31:0]              output_low;
  logic [63:38]             next_high;
  logic [31:0]              next_low;

  // register response queue
  for (genvar index = 0; index < 2; index++) begin : gen_response_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    hlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_push & (response_write_pointer == index[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {response_is_error, response_kind, response_field, response_data};
    end

    assign response_entry[index] = entry;
  end

  always_comb begin
    response_valid_next = response_valid;
    if (response_pop) begin
      response_valid_next[response_read_pointer] = 1'b0;
    end
    if (response_push) begin
      response_valid_next[response_write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 2'b00;
      response_write_pointer <= 1'b0;
      response_read_pointer <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      response_write_pointer <= response_write_pointer ^ response_push;
      response_read_pointer <= response_read_pointer ^ response_pop;
    end
  end

  assign response_space = ~&response_valid;
  assign response_head = response_entry[response_read_pointer];

  // MBIST result queue
  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : gen_result_entry
    logic        entry_clk;
    logic [15:0] entry;

    hlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid & (result_write_pointer == POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= result_word;
    end

    assign result_entry[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write_pointer <= '0;
      result_read_pointer <= '0;
      result_count <= '0;
      result_macro <= 6'd0;
    end else begin
      result_write_pointer <= result_write_pointer + POINTER_WIDTH'(result_valid);
      result_read_pointer <= result_read_pointer + POINTER_WIDTH'(result_loaded);
      result_count <= result_count + COUNT_WIDTH'(result_valid) - COUNT_WIDTH'(result_loaded);
      result_macro <= result_macro + 6'(result_loaded);
    end
  end

  assign result_available = result_count != '0;
  assign result_head = result_entry[result_read_pointer];
  assign result_fail = result_head[15];

  // arbitration between the queues
  assign output_free = ~disp_rsp_valid;
  assign take_result = result_available & (prefer_result | ~response_valid[response_read_pointer]);
  assign load = output_free & (result_available | response_valid[response_read_pointer]);
  assign result_loaded = load & take_result;
  assign response_pop = load & ~take_result;

  // packet assembly
  always_comb begin
    if (take_result) begin
      next_high = {KIND_RESULT, result_macro, result_head};
      next_low = 32'd0;
    end else if (response_head[44]) begin
      next_high = {KIND_ERROR, response_head[43:32], 10'd0};
      next_low = 32'd0;
    end else begin
      next_high = {KIND_DATA, response_head[39:32], 14'd0};
      next_low = response_head[31:0];
    end
  end

  // output register
  hlu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_high <= next_high;
    output_low <= next_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_is_result <= 1'b0;
      prefer_result <= 1'b0;
    end else if (load) begin
      output_is_result <= take_result;
      prefer_result <= ~take_result;
    end
  end

  // the port closes a cycle before the queues clear, as the request port does
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      disp_rsp_valid <= 1'b0;
    end else begin
      disp_rsp_valid <= load | (disp_rsp_valid & ~disp_rsp_ready);
    end
  end

  // result taken at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
    end else begin
      result_sent <= disp_rsp_valid & disp_rsp_ready & output_is_result;
    end
  end

  assign disp_rsp_data = {output_high, 6'd0, output_low};

endmodule
