// Collar of one bank. The functional read or write, or the MBIST operation, is chosen
// ahead of the bank input register, which drives the SRAM pins directly; read data is
// registered at the SRAM outputs. A read whose data cannot move on stays at the SRAM
// outputs, since no further read is sampled until it moves. The comparator checks the
// read-data register one cycle later and keeps this bank's MBIST result.
module hlu_slice_collar (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_word,
  input  logic        write_enable,
  input  logic [6:0]  write_word,
  input  logic [63:0] write_data,

  input  logic        test_valid,
  input  logic        test_write,
  input  logic [6:0]  test_address,
  input  logic        test_data,

  input  logic        advance,
  output logic [63:0] read_data,

  input  logic        compare_valid,
  input  logic        compare_data,
  input  logic [6:0]  update_address,
  input  logic        result_clear,
  output logic        result_fail,
  output logic [6:0]  result_address,
  output logic [7:0]  result_count
);

  // bank input register
  logic        bank_chip_enable;
  logic        bank_write_enable;
  logic [6:0]  bank_address;
  logic [63:0] bank_write_data;
  logic        access;
  logic        data_enable;
  logic        address_clock;
  logic        data_clock;

  // read data
  logic [63:0] sram_read_data;
  logic        read_pending;
  logic        read_load;
  logic        read_clock;

  // comparator
  logic        mismatch;

  assign access = test_valid | write_enable | read_enable;
  assign data_enable = test_valid ? test_write : write_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_chip_enable <= 1'b0;
    end else begin
      bank_chip_enable <= access;
    end
  end

  hlu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (test_valid) begin
      bank_write_enable <= test_write;
      bank_address <= test_address;
    end else begin
      bank_write_enable <= write_enable;
      bank_address <= write_enable ? write_word : read_word;
    end
  end

  hlu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    bank_write_data <= test_valid ? {64{test_data}} : write_data;
  end

  hlu_sram_128x64 u_sram (
    .clk          (clk),
    .chip_enable  (bank_chip_enable),
    .write_enable (bank_write_enable),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (sram_read_data)
  );

  // read-data register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (bank_chip_enable & ~bank_write_enable) | (read_pending & ~advance);
    end
  end

  assign read_load = read_pending & advance;

  hlu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_read_data;
  end

  // MBIST comparator and result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mismatch <= 1'b0;
      result_fail <= 1'b0;
      result_address <= 7'd0;
      result_count <= 8'd0;
    end else begin
      mismatch <= compare_valid & (read_data != {64{compare_data}});
      if (result_clear) begin
        result_fail <= 1'b0;
        result_address <= 7'd0;
        result_count <= 8'd0;
      end else if (mismatch) begin
        result_fail <= 1'b1;
        if (!result_fail) begin
          result_address <= update_address;
        end
        if (result_count != 8'hff) begin
          result_count <= result_count + 8'd1;
        end
      end
    end
  end

endmodule
