// Write path from the core. A write beat waits in the port register for at most one
// cycle: it goes to the write schedule register in step with the read beat that the
// scheduler issues around its banks, unless the previous write cycle held back a read,
// in which case the read gets this cycle. Both reach the bank input registers together.
// A write is marked in the tracker one edge after it is accepted and lands when the
// SRAMs sample it, whatever its mask.
module hlu_slice_write_path
  import hlu_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_enable,
  input  logic                scan_en,

  input  logic                core_wr_valid,
  output logic                core_wr_ready,
  input  logic [6:0]          core_wr_quad,
  input  logic [BANKS-1:0]    core_wr_mask,
  input  logic [BANKS*64-1:0] core_wr_data,

  input  logic                hold,
  input  logic                read_blocked,
  input  logic                open_phase,
  output logic [BANKS-1:0]    write_busy,

  output logic                mark_valid,
  output logic [5:0]          mark_region,
  output logic                land_valid,
  output logic                land_phase,

  output logic [BANKS-1:0]    bank_write_enable,
  output logic [6:0]          bank_write_word,
  output logic [63:0]         bank_write_data [BANKS],

  output logic                empty
);

  // port register
  logic                port_valid;
  logic                port_marked;
  logic                port_phase;
  logic [6:0]          port_quad;
  logic [BANKS-1:0]    port_mask;
  logic [BANKS*64-1:0] port_data;
  logic                port_clock;

  // write schedule register
  logic                schedule_valid;
  logic                schedule_phase;
  logic [6:0]          schedule_quad;
  logic [BANKS-1:0]    schedule_mask;
  logic [BANKS*64-1:0] schedule_data;
  logic                schedule_clock;

  logic                accept;
  logic                write_go;
  logic                read_turn;
  logic                read_turn_next;
  logic                port_valid_next;

  assign accept = core_wr_valid & core_wr_ready;
  assign write_go = port_valid & ~read_turn;
  assign write_busy = {BANKS{write_go}} & port_mask;
  assign read_turn_next = write_go & read_blocked;
  assign port_valid_next = accept | (port_valid & ~write_go);

  assign mark_valid = port_valid & ~port_marked;
  // the quad's region: 8 * (quad div 16) + quad mod 8
  assign mark_region = {port_quad[6:4], port_quad[2:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_marked <= 1'b0;
      port_phase <= 1'b0;
      read_turn <= 1'b0;
      schedule_valid <= 1'b0;
      schedule_phase <= 1'b0;
      land_valid <= 1'b0;
      land_phase <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      port_marked <= ~accept & port_valid;
      if (mark_valid) begin
        port_phase <= open_phase;
      end
      read_turn <= read_turn_next;
      schedule_valid <= write_go;
      if (write_go) begin
        schedule_phase <= port_marked ? port_phase : open_phase;
      end
      land_valid <= schedule_valid;
      land_phase <= schedule_phase;
    end
  end

  always_ff @(posedge clk) begin
    core_wr_ready <= port_enable & ~hold & ~(port_valid_next & read_turn_next);
  end

  // port register, straight from the core link
  hlu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_quad <= core_wr_quad;
    port_mask <= core_wr_mask;
    port_data <= core_wr_data;
  end

  // write schedule register
  hlu_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    schedule_quad <= port_quad;
    schedule_mask <= port_mask;
    schedule_data <= port_data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_enable[b] = schedule_valid & schedule_mask[b];
      bank_write_data[b] = schedule_data[64*b +: 64];
    end
  end

  assign bank_write_word = schedule_quad;
  assign empty = ~port_valid & ~schedule_valid & ~land_valid;

endmodule
