`timescale 1ns/1ps
// Scan shift at the described clock: one pattern bit a cycle into every chain, scan_out captured each cycle
module scan_shift_tb #(
  parameter int  CHAINS = 16,
  parameter int  CYCLES = 710,
  parameter int  PROBE_CYCLES = 8,
  parameter real PERIOD = 10.0,
  parameter bit  SHIFT_ENABLE = 1'b1
);

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             capture_file;
  string             probe_file;
  int                capture;
  int                probes;

  scan_dut u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode holds scan_en at SHIFT_ENABLE. The reset is synchronous and reaches only D, which SE
  // masks, so it is held asserted to keep the functional logic quiet.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("probes=%s", probe_file)) begin
      $fatal(1, "SCAN FAIL: +patterns=, +capture= and +probes= are needed");
    end
    $readmemb(pattern_file, pattern);
    capture = $fopen(capture_file, "w");
    probes = $fopen(probe_file, "w");
    if (capture == 0 || probes == 0) begin
      $fatal(1, "SCAN FAIL: can't write %s or %s", capture_file, probe_file);
    end
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = SHIFT_ENABLE;

    // scan_in changes after the falling edge; scan_out and the stage inputs are sampled just
    // before the rising one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(0.4 * PERIOD);
      $fdisplay(capture, "%b", scan_out);
      if (cycle >= CYCLES - PROBE_CYCLES) begin
        u_dut.sample_probes(probes);
      end
      #(0.1 * PERIOD);
      clk = 1'b1;
      #(0.5 * PERIOD);
      clk = 1'b0;
    end
    $fclose(capture);
    $fclose(probes);
    $display("captured %0d cycles of %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
