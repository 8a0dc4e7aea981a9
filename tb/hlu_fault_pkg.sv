// Fault injection for the SRAM model. A bench adds faults here; every macro
// model looks them up on each read.
package hlu_fault_pkg;

  typedef enum int {
    STUCK_AT_0,
    STUCK_AT_1,
    INVERTED
  } fault_kind_t;

  typedef struct {
    int          macro;
    int          address;
    int          bit_index;
    fault_kind_t kind;
  } fault_t;

  fault_t faults[$];

  // address -1 applies the fault to every word of the macro
  function automatic void add_fault(int macro, int address, int bit_index, fault_kind_t kind);
    fault_t entry;
    entry.macro = macro;
    entry.address = address;
    entry.bit_index = bit_index;
    entry.kind = kind;
    faults.push_back(entry);
  endfunction

  function automatic void clear_faults();
    faults.delete();
  endfunction

  function automatic logic [63:0] apply(int macro, int address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    foreach (faults[index]) begin
      if (faults[index].macro == macro && (faults[index].address == address || faults[index].address == -1)) begin
        case (faults[index].kind)
          STUCK_AT_0: result[faults[index].bit_index] = 1'b0;
          STUCK_AT_1: result[faults[index].bit_index] = 1'b1;
          default:    result[faults[index].bit_index] = ~result[faults[index].bit_index];
        endcase
      end
    end
    return result;
  endfunction

endpackage
