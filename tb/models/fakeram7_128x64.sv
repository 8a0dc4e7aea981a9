// Behavioural model of the kit's 128x64 SRAM, which ships as an empty stub.
// Reads return the word after the clock edge; a write leaves rd_out unchanged.
// The macro number (8 * slice + bank) is taken from the instance path, so that
// faults from hlu_fault_pkg land in the right bank.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];
  int macro_number;

  function automatic int index_after(string path, string key);
    int value;
    value = -1;
    for (int position = 0; position + key.len() <= path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        value = 0;
        for (int digit = position + key.len(); digit < path.len() && path[digit] >= "0" && path[digit] <= "9"; digit++) begin
          value = value * 10 + (path[digit] - "0");
        end
      end
    end
    return value;
  endfunction

  initial begin
    string path;
    int slice;
    int bank;
    path = $sformatf("%m");
    slice = index_after(path, "gen_slice[");
    bank = index_after(path, "gen_bank[");
    if (slice < 0) begin
      slice = 0;
    end
    macro_number = 8 * slice + bank;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= hlu_fault_pkg::apply(macro_number, int'(addr_in), memory[addr_in]);
      end
    end
  end

endmodule
