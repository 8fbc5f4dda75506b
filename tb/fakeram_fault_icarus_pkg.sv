// Fault-free stand-in for fakeram_fault_pkg in Icarus runs
//
// Icarus has neither associative arrays nor unpacked structs, so the SRAM model is compiled against this package
// instead. Its single-entry table never matches an instance name, so every model is fault-free, and a run that
// tries to plant a fault stops.
package fakeram_fault_pkg;

  typedef enum int {
    FAULT_STUCK,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_COUPLING,
    FAULT_DISTURB
  } fault_kind_t;

  typedef struct packed {
    fault_kind_t kind;
    int bit_index;
    bit value;
    int address;
    int offset;
    bit rising;
  } fault_t;

  fault_t faults[1];
  int changes = 0;

  function automatic void plant(string instance_name, fault_t fault);
    $fatal(1, "faults cannot be planted in an Icarus run (%s)", instance_name);
  endfunction

  // no bench reads the pins in an Icarus run
  function automatic void note_access(int flag, bit enable, bit write, bit [7:0] address, bit [63:0] data);
  endfunction

endpackage
