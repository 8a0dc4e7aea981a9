`timescale 1ns/1ps
// Four-state reset of the top: no control output is unknown once the minimum reset has ended

`define CORE_LINK(N) \
  logic         core``N``_halo_valid; \
  logic         core``N``_halo_ready; \
  logic [511:0] core``N``_halo_data; \
  logic [7:0]   core``N``_halo_lane_valid; \
  logic [47:0]  core``N``_halo_lane_index; \
  logic [7:0]   core``N``_halo_tag; \
  logic         core``N``_halo_last; \
  logic         core``N``_wr_valid; \
  logic         core``N``_wr_ready; \
  logic [6:0]   core``N``_wr_quad; \
  logic [7:0]   core``N``_wr_mask; \
  logic [511:0] core``N``_wr_data;

`define CORE_IDLE(N) \
  core``N``_halo_ready = 1'b1; \
  core``N``_wr_valid = 1'b0; \
  core``N``_wr_quad = '0; \
  core``N``_wr_mask = '0; \
  core``N``_wr_data = '0;

`define CORE_CHECK(N) \
  check(`"core``N``_halo_valid`", core``N``_halo_valid, $bits(core``N``_halo_valid), cycle); \
  check(`"core``N``_halo_lane_valid`", core``N``_halo_lane_valid, $bits(core``N``_halo_lane_valid), cycle); \
  check(`"core``N``_halo_last`", core``N``_halo_last, $bits(core``N``_halo_last), cycle); \
  check(`"core``N``_wr_ready`", core``N``_wr_ready, $bits(core``N``_wr_ready), cycle);

module hlu_top_reset_tb;

  // Giewont-HLU interface, section Reset: minimum low time of hlu_top
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 64;

  logic         clk;
  logic         rst_n;
  logic         disp_req_valid;
  logic         disp_req_ready;
  logic [63:0]  disp_req_data;
  logic         disp_rsp_valid;
  logic         disp_rsp_ready;
  logic [63:0]  disp_rsp_data;
  `CORE_LINK(0)
  `CORE_LINK(1)
  `CORE_LINK(2)
  `CORE_LINK(3)
  `CORE_LINK(4)
  `CORE_LINK(5)
  `CORE_LINK(6)
  `CORE_LINK(7)
  logic         scan_en;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  int misses;
  int checks;
  int outputs;
  int bits;

  hlu_top dut (.*);

  // 1.1 GHz
  initial begin
    clk = 1'b0;
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  task automatic check(input string name, input logic [7:0] value, input int width, input int cycle);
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
    disp_req_valid = 1'b0;
    disp_req_data = '0;
    disp_rsp_ready = 1'b1;
    `CORE_IDLE(0)
    `CORE_IDLE(1)
    `CORE_IDLE(2)
    `CORE_IDLE(3)
    `CORE_IDLE(4)
    `CORE_IDLE(5)
    `CORE_IDLE(6)
    `CORE_IDLE(7)
    scan_en = 1'b0;
    scan_in = '0;
    misses = 0;
    checks = 0;
    outputs = 0;
    bits = 0;

    // Before the first edge the flops must still be unknown, or the simulation is not four-state.
    #0.1;
    if ((^{disp_req_ready, disp_rsp_valid, core0_halo_valid, core7_halo_valid, core0_wr_ready, core7_wr_ready}) !== 1'bx) begin
      $fatal(1, "RESET FAIL hlu_top: the outputs are known before the first clock edge");
    end

    // rst_n is sampled low at exactly RESET_CYCLES rising edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // control outputs; the data outputs count only under their valid
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check("disp_req_ready", disp_req_ready, $bits(disp_req_ready), cycle);
      check("disp_rsp_valid", disp_rsp_valid, $bits(disp_rsp_valid), cycle);
      `CORE_CHECK(0)
      `CORE_CHECK(1)
      `CORE_CHECK(2)
      `CORE_CHECK(3)
      `CORE_CHECK(4)
      `CORE_CHECK(5)
      `CORE_CHECK(6)
      `CORE_CHECK(7)
      @(negedge clk);
    end

    if (misses != 0) begin
      $fatal(1, "RESET FAIL hlu_top: %0d of %0d output checks unknown", misses, checks);
    end
    $display("RESET PASS hlu_top: %0d control outputs (%0d bits) known in each of %0d cycles after a %0d-cycle reset, %0d checks",
             outputs, bits, CHECK_CYCLES, RESET_CYCLES, checks);
    $finish;
  end

endmodule
