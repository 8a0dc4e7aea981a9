// Spine register stage at one slice position. Outbound, it registers the wave
// bus and the BIST command bus once, hands a wave addressed to its own slice
// to the local queue and drives its slice's BIST inputs. On the way back it
// registers the credits of its own and every slice further east, the AND of
// the idle flags and of the delivered flags, and the MBIST result bus, where
// it puts its own slice's result in the slot of a readback request addressed
// to it. It also counts the windows that its slice has taken from the queue
// and not yet finished at the core port.
module hlu_top_spine_stage #(
  parameter int POSITION = 0,
  parameter int STAGES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // wave bus from the west
  input  logic              wave_in_valid,
  input  logic [2:0]        wave_in_slice,
  input  logic [12:0]       wave_in_payload,

  // wave bus to the east
  output logic              wave_out_valid,
  output logic [2:0]        wave_out_slice,
  output logic [12:0]       wave_out_payload,

  // wave for this position
  output logic              queue_valid,
  output logic [12:0]       queue_payload,

  // BIST command bus from the west
  input  logic              bist_in_hold,
  input  logic              bist_in_clear,
  input  logic              bist_in_valid,
  input  logic              bist_in_write,
  input  logic [6:0]        bist_in_address,
  input  logic              bist_in_data,
  input  logic              readback_in_valid,
  input  logic [2:0]        readback_in_slice,
  input  logic [2:0]        readback_in_bank,

  // BIST command bus to the east and to this position's slice
  output logic              bist_hold,
  output logic              bist_clear,
  output logic              bist_valid,
  output logic              bist_write,
  output logic [6:0]        bist_address,
  output logic              bist_data,
  output logic              readback_valid,
  output logic [2:0]        readback_slice,
  output logic [2:0]        readback_bank,

  // returns from the east
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STAGES-1:0] credit_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              idle_in,
  input  logic              delivered_in,
  input  logic              result_in_valid,
  input  logic [15:0]       result_in_word,

  // returns from this position
  input  logic              queue_credit,
  input  logic              halo_last_taken,
  input  logic              slice_idle,
  input  logic [15:0]       slice_result,

  // returns to the west
  output logic [STAGES-1:0] credit_out,
  output logic              idle_out,
  output logic              delivered_out,
  output logic              result_out_valid,
  output logic [15:0]       result_out_word
);

  localparam logic [2:0] HERE = 3'(POSITION);

  logic       wave_valid;
  logic       wave_clk;
  logic       command_clk;
  logic [1:0] capture_delay;
  logic       capture;
  logic       result_clk;
  logic       last_beat;
  logic [3:0] window_count;

  // wave bus
  hlu_clock_gate u_wave_gate (
    .clk         (clk),
    .enable      (wave_in_valid),
    .test_enable (scan_en),
    .gated_clk   (wave_clk)
  );

  always_ff @(posedge wave_clk) begin
    wave_out_slice <= wave_in_slice;
    wave_out_payload <= wave_in_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid <= 1'b0;
    end else begin
      wave_valid <= wave_in_valid;
    end
  end

  assign queue_valid = wave_valid & wave_out_slice == HERE;
  assign queue_payload = wave_out_payload;
  assign wave_out_valid = wave_valid & wave_out_slice != HERE;

  // BIST command bus
  // The operation and readback fields change only while hold is raised.
  hlu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (bist_in_hold),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    bist_write <= bist_in_write;
    bist_address <= bist_in_address;
    bist_data <= bist_in_data;
    readback_slice <= readback_in_slice;
    readback_bank <= readback_in_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      bist_hold <= bist_in_hold;
      bist_clear <= bist_in_clear;
      bist_valid <= bist_in_valid;
      readback_valid <= readback_in_valid;
    end
  end

  // credit return
  for (genvar slice = 0; slice < STAGES; slice++) begin : gen_credit
    if (slice < POSITION) begin : gen_none
      assign credit_out[slice] = 1'b0;
    end else begin : gen_register
      logic credit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= 1'b0;
        end else if (slice == POSITION) begin
          credit <= queue_credit;
        end else begin
          credit <= credit_in[slice];
        end
      end

      assign credit_out[slice] = credit;
    end
  end

  // idle of this slice and every slice east of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_out <= 1'b0;
    end else begin
      idle_out <= idle_in & slice_idle;
    end
  end

  // windows open in this slice
  // The slice takes a wave only with room in its pipeline, which holds far
  // fewer than 16 windows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 1'b0;
      window_count <= 4'd0;
    end else begin
      last_beat <= halo_last_taken;
      window_count <= window_count + 4'(queue_credit) - 4'(last_beat);
    end
  end

  // every window delivered in this slice and every slice east of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_out <= 1'b0;
    end else begin
      delivered_out <= delivered_in & window_count == 4'd0;
    end
  end

  // result bus
  // The slice shows the selected bank's result two cycles after the select
  // leaves this stage, so the capture waits two cycles after the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_delay <= 2'b00;
      result_out_valid <= 1'b0;
    end else begin
      capture_delay <= {capture_delay[0], readback_valid & readback_slice == HERE};
      result_out_valid <= capture | result_in_valid;
    end
  end

  assign capture = capture_delay[1];

  hlu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (capture | result_in_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (capture) begin
      result_out_word <= slice_result;
    end else begin
      result_out_word <= result_in_word;
    end
  end

endmodule
