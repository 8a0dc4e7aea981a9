`timescale 1ns/1ps
// Scan shift at 100 MHz: one pattern bit a cycle into every chain, scan_out captured each cycle
module scan_shift_tb #(
  parameter int CHAINS = 16,
  parameter int CYCLES = 710
);

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             capture_file;
  int                capture;

  scan_dut u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode holds scan_en high. The reset is synchronous and reaches only D, which SE
  // masks, so it is held asserted to keep the functional logic quiet.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)) begin
      $fatal(1, "SCAN FAIL: +patterns= and +capture= are needed");
    end
    $readmemb(pattern_file, pattern);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $fatal(1, "SCAN FAIL: can't write %s", capture_file);
    end
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;

    // scan_in changes after the falling edge, scan_out is sampled just before the rising one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(capture, "%b", scan_out);
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(capture);
    $display("captured %0d cycles of %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
