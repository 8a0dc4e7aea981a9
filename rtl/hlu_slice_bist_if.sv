// MBIST port of the slice. The command inputs are registered at the port; an operation
// applies to all eight banks only if the slice was idle in the cycle it was sampled.
// The expected data, address and clear travel down a short pipeline that keeps them in
// step with the bank access, so that the read-data register is compared four edges
// after the port sample and the result is updated at the fifth.
module hlu_slice_bist_if
  import hlu_slice_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       port_enable,

  input  logic       bist_cmd_hold,
  input  logic       bist_cmd_clear,
  input  logic       bist_cmd_valid,
  input  logic       bist_cmd_write,
  input  logic [6:0] bist_cmd_addr,
  input  logic       bist_cmd_data,
  input  logic [2:0] bist_cmd_select,
  output logic       bist_result_idle,
  output logic       bist_result_fail,
  output logic [6:0] bist_result_addr,
  output logic [7:0] bist_result_count,

  input  logic       drained,
  output logic       hold_next,
  output logic       tracker_clear,

  output logic       test_valid,
  output logic       test_write,
  output logic [6:0] test_address,
  output logic       test_data,

  output logic       compare_valid,
  output logic       compare_data,
  output logic [6:0] update_address,
  output logic       result_clear,

  input  logic       bank_fail [BANKS],
  input  logic [6:0] bank_address [BANKS],
  input  logic [7:0] bank_count [BANKS]
);

  logic       hold;
  logic       command_valid;
  logic       sampled_idle;
  logic       command_clear;
  logic [2:0] select;

  // operation pipeline: bank input register, SRAM, read-data register
  logic [2:0] read_stage;
  logic [2:0] data_stage;
  logic [2:0] clear_stage;
  logic [6:0] address_stage [3];
  logic       clear_compare;

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
      command_valid <= 1'b0;
      command_clear <= 1'b0;
      sampled_idle <= 1'b0;
      select <= 3'd0;
    end else begin
      hold <= bist_cmd_hold;
      command_valid <= bist_cmd_valid;
      command_clear <= bist_cmd_clear;
      sampled_idle <= bist_result_idle;
      select <= bist_cmd_select;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= bist_cmd_write;
    test_address <= bist_cmd_addr;
    test_data <= bist_cmd_data;
  end

  assign test_valid = command_valid & sampled_idle;

  // The ports close at the edge that samples hold, so the last transfer is accepted
  // there; idle follows one edge later, once that transfer is counted in drained.
  assign hold_next = bist_cmd_hold;

  always_ff @(posedge clk) begin
    bist_result_idle <= port_enable & bist_cmd_hold & hold & drained;
  end

  assign tracker_clear = bist_result_idle & ~bist_cmd_hold;

  // expected data, address and clear in step with the operation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage <= 3'd0;
      clear_stage <= 3'd0;
      clear_compare <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], test_valid & ~test_write};
      clear_stage <= {clear_stage[1:0], command_clear};
      clear_compare <= clear_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    data_stage <= {data_stage[1:0], test_data};
    address_stage[0] <= test_address;
    address_stage[1] <= address_stage[0];
    address_stage[2] <= address_stage[1];
    update_address <= address_stage[2];
  end

  assign compare_valid = read_stage[2];
  assign compare_data = data_stage[2];
  assign result_clear = clear_compare;

  // selected bank's result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_result_fail <= 1'b0;
      bist_result_addr <= 7'd0;
      bist_result_count <= 8'd0;
    end else begin
      bist_result_fail <= bank_fail[select];
      bist_result_addr <= bank_address[select];
      bist_result_count <= bank_count[select];
    end
  end

endmodule
