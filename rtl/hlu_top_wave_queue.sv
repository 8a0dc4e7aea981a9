// Wave queue at the slice end of the spine. It holds as many waves as the
// credit round trip of its position is long: an output register that drives
// the slice's wave port, and DEPTH - 1 entries behind it. A wave that finds
// the output register free goes straight into it, and every wave the slice
// takes sends one credit back along the return spine.
module hlu_top_wave_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the spine stage
  input  logic        in_valid,
  input  logic [12:0] in_payload,

  // slice wave port
  output logic        wave_valid,
  input  logic        wave_ready,
  output logic [1:0]  wave_x,
  output logic [2:0]  wave_y,
  output logic [7:0]  wave_tag,

  // to the return spine
  output logic        credit
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(ENTRIES - 1);

  logic [12:0]              entry_payload [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     stored;
  logic                     take;
  logic                     output_free;
  logic                     load_stored;
  logic                     load_input;
  logic                     push;
  logic                     output_clk;
  logic [12:0]              output_payload;

  assign take = wave_valid & wave_ready;
  assign output_free = ~wave_valid | take;
  assign stored = count != '0;
  assign load_stored = output_free & stored;
  assign load_input = output_free & ~stored & in_valid;
  assign push = in_valid & ~load_input;

  // entries behind the output register
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic        entry_clk;
    logic [12:0] payload;

    hlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= in_payload;
    end

    assign entry_payload[index] = payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (load_stored) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(load_stored);
    end
  end

  // output register
  hlu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_stored | load_input),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (stored) begin
      output_payload <= entry_payload[read_pointer];
    end else begin
      output_payload <= in_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid <= 1'b0;
    end else begin
      wave_valid <= load_stored | load_input | ~output_free;
    end
  end

  assign wave_x = output_payload[12:11];
  assign wave_y = output_payload[10:8];
  assign wave_tag = output_payload[7:0];
  assign credit = take;

endmodule
