// Configuration registers. The decoder presents the register number of the
// packet at its head and retires a write here in the cycle it leaves the
// buffer, so a packet that follows always sees the write. The fail bits clear
// at each launch and fill in as the MBIST results leave for the response port.
module hlu_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the decoder
  input  logic [7:0]  register_number,
  input  logic        register_write,
  input  logic        register_write_bit,
  input  logic        error_event,
  output logic        register_readable,
  output logic        register_writable,
  output logic [31:0] register_read_data,

  // MBIST
  output logic        mbist_launch,
  input  logic        mbist_running,
  input  logic        mbist_finished,
  input  logic        result_loaded,
  input  logic        result_fail,
  input  logic [5:0]  result_macro
);

  localparam logic [7:0] HLU_ID = 8'h00;
  localparam logic [7:0] MBIST_CONTROL = 8'h01;
  localparam logic [7:0] MBIST_STATUS = 8'h02;
  localparam logic [7:0] MBIST_FAIL_LOW = 8'h03;
  localparam logic [7:0] MBIST_FAIL_HIGH = 8'h04;
  localparam logic [7:0] ERROR_COUNT = 8'h05;

  localparam logic [31:0] IDENTITY = 32'h484C_5501;

  logic        error_clear;
  logic        error_enable;
  logic        error_clk;
  logic [15:0] error_count;
  logic        fail_enable;
  logic        fail_clk;
  logic [63:0] macro_fail;
  logic        finished;

  // address map
  assign register_readable = register_number <= ERROR_COUNT;
  assign register_writable = register_number == MBIST_CONTROL | register_number == ERROR_COUNT;

  // launch, ignored while a test runs
  assign mbist_launch = register_write & register_number == MBIST_CONTROL & register_write_bit & ~mbist_running;

  // error counter, saturating
  assign error_clear = register_write & register_number == ERROR_COUNT;
  assign error_enable = ~rst_n | error_clear | (error_event & ~&error_count);

  hlu_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n || error_clear) begin
      error_count <= 16'd0;
    end else begin
      error_count <= error_count + 16'd1;
    end
  end

  // macro fail bits
  assign fail_enable = ~rst_n | mbist_launch | (result_loaded & result_fail);

  hlu_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_enable),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n || mbist_launch) begin
      macro_fail <= 64'd0;
    end else begin
      macro_fail[result_macro] <= 1'b1;
    end
  end

  // test finished since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else if (mbist_finished) begin
      finished <= 1'b1;
    end
  end

  // read data
  always_comb begin
    case (register_number)
      HLU_ID: register_read_data = IDENTITY;
      MBIST_CONTROL: register_read_data = {31'd0, mbist_running};
      MBIST_STATUS: register_read_data = {29'd0, |macro_fail, finished | mbist_finished, mbist_running};
      MBIST_FAIL_LOW: register_read_data = macro_fail[31:0];
      MBIST_FAIL_HIGH: register_read_data = macro_fail[63:32];
      ERROR_COUNT: register_read_data = {16'd0, error_count};
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
