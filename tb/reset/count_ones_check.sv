// count_ones of whichever package is compiled: every 16-bit input, then one unknown bit at each place
module count_ones_check;
  import hlu_slice_pkg::*;

  initial begin
    string name;
    int file;
    logic [15:0] bits;
    if (!$value$plusargs("output=%s", name)) begin
      $fatal(1, "+output= is needed");
    end
    file = $fopen(name, "w");
    for (int value = 0; value < 65536; value++) begin
      $fdisplay(file, "%b", count_ones(16'(value)));
    end
    for (int place = 0; place < 16; place++) begin
      bits = 16'h5a5a;
      bits[place] = 1'bx;
      $fdisplay(file, "%b", count_ones(bits));
    end
    $fclose(file);
    $finish;
  end

endmodule
