`timescale 1ns/1ps
// Four-state reset of the slice: no control output is unknown once the minimum reset has ended
module hlu_slice_reset_tb;

  // Giewont-HLU interface, section Reset: minimum low time of hlu_slice
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic         clk;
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

  int misses;
  int checks;
  int outputs;
  int bits;

  hlu_slice dut (.*);

  // 1.1 GHz
  initial begin
    clk = 1'b0;
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  task automatic check(input string name, input logic [15:0] value, input int width, input int cycle);
    string text;
    checks++;
    if (cycle == 0) begin
      outputs++;
      bits += width;
    end
    if ((^value) === 1'bx) begin
      text = "";
      for (int i = width - 1; i >= 0; i--) begin
        text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
      end
      misses++;
      $display("RESET FAIL: %s is %s in cycle %0d after reset", name, text, cycle);
    end
  endtask

  // idle inputs
  initial begin
    rst_n = 1'b0;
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
    misses = 0;
    checks = 0;
    outputs = 0;
    bits = 0;

    // Before the first edge the flops must still be unknown, or the simulation is not four-state.
    #0.1;
    if ((^{wave_ready, core_halo_valid, core_halo_lane_valid, core_halo_last, core_wr_ready, bist_result_idle}) !== 1'bx) begin
      $fatal(1, "RESET FAIL hlu_slice: the outputs are known before the first clock edge");
    end

    // rst_n is sampled low at exactly RESET_CYCLES rising edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // control and status outputs; the data outputs count only under their valid
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check("wave_ready", wave_ready, $bits(wave_ready), cycle);
      check("core_halo_valid", core_halo_valid, $bits(core_halo_valid), cycle);
      check("core_halo_lane_valid", core_halo_lane_valid, $bits(core_halo_lane_valid), cycle);
      check("core_halo_last", core_halo_last, $bits(core_halo_last), cycle);
      check("core_wr_ready", core_wr_ready, $bits(core_wr_ready), cycle);
      check("bist_result_idle", bist_result_idle, $bits(bist_result_idle), cycle);
      check("bist_result_fail", bist_result_fail, $bits(bist_result_fail), cycle);
      check("bist_result_addr", bist_result_addr, $bits(bist_result_addr), cycle);
      check("bist_result_count", bist_result_count, $bits(bist_result_count), cycle);
      @(negedge clk);
    end

    if (misses != 0) begin
      $fatal(1, "RESET FAIL hlu_slice: %0d of %0d output checks unknown", misses, checks);
    end
    $display("RESET PASS hlu_slice: %0d control and status outputs (%0d bits) known in each of %0d cycles after a %0d-cycle reset, %0d checks",
             outputs, bits, CHECK_CYCLES, RESET_CYCLES, checks);
    $finish;
  end

endmodule
