// Fault package without faults, for Icarus, which can't compile the bench's fault list
package hlu_fault_pkg;

  function automatic logic [63:0] apply(int macro, int address, logic [63:0] word);
    return word;
  endfunction

endpackage
