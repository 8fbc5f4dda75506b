// Faults that the testbench plants in the SRAM models
package fakeram_fault_pkg;

  typedef enum int {
    FAULT_STUCK,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_COUPLING,
    FAULT_DISTURB
  } fault_kind_t;

  // One fault of one model, on bit bit_index of its words:
  // - FAULT_STUCK reads value,
  // - FAULT_NO_RISE and FAULT_NO_FALL keep a write from raising or lowering the bit,
  // - FAULT_COUPLING forces the bit of the word at address + offset to value when a write raises (rising = 1) or
  //   lowers the bit of the word at address,
  // - FAULT_DISTURB inverts the bit of the next word when a write leaves its own word unchanged.
  // March C- flags every kind but the last. Only its first element can write a word with its own value, and its
  // next write overwrites the disturbed word, so a clean run does not flag a write disturb; a read that also
  // writes does.
  typedef struct {
    fault_kind_t kind;
    int bit_index;
    bit value;
    int address;
    int offset;
    bit rising;
  } fault_t;

  // Faults by the trailing part of the faulty model's hierarchical name as %m prints it, such as
  // "u_bank3.u_sram5.u_macro". They change only through plant and clear_faults, which count the changes so
  // that each model looks up its own fault once per change.
  fault_t faults[string];
  int changes = 0;

  function automatic void plant(string instance_name, fault_t fault);
    faults[instance_name] = fault;
    changes++;
  endfunction

  function automatic void clear_faults();
    faults.delete();
    changes++;
  endfunction

  // Pins of every model at the last clk edge, by fail flag 8*p + m, for the bench's enable checks. Each model
  // writes its own entry at every edge.
  bit [63:0] access_reported = '0;
  bit [63:0] access_enable = '0;
  bit [63:0] access_write = '0;
  bit [7:0]  access_address[64];
  bit [63:0] access_data[64];

  function automatic void note_access(int flag, bit enable, bit write, bit [7:0] address, bit [63:0] data);
    access_reported[flag] = 1'b1;
    access_enable[flag] = enable;
    access_write[flag] = enable & write;
    access_address[flag] = address;
    access_data[flag] = data;
  endfunction

endpackage
