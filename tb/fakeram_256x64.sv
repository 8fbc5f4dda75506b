// Behavioural model of the 256x64 SRAM macro
//
// A write overwrites the word, and the read data is registered on every enabled access and held while ce_in is
// low. A read during a write returns the old word. The model whose name ends in a key of fakeram_fault_pkg::faults
// has that fault, and every model reports its pins at each edge to fakeram_fault_pkg::note_access.
module fakeram_256x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
)
(
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  import fakeram_fault_pkg::*;

  logic [BITS-1:0] memory [WORD_DEPTH];
  string           instance_name;
  bit              has_fault;
  fault_t          fault;
  int              known_changes;
  int              flag;

  // Digit after "bank" or "sram" in a name, the last one found, or -1. Icarus has no getc, so the digit is
  // matched as a one-character string.
  function automatic int digit_after(string name, string key);
    string digits;
    int found;
    digits = "0123456789";
    found = -1;
    for (int i = 0; i + key.len() < name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        for (int digit = 0; digit < 10; digit++) begin
          if (name.substr(i + key.len(), i + key.len()) == digits.substr(digit, digit)) begin
            found = digit;
          end
        end
      end
    end
    return found;
  endfunction

  // fail flag 8*p + m of the model, or -1
  function automatic int flag_of(string name);
    int partition;
    int macro;
    partition = digit_after(name, "bank");
    macro = digit_after(name, "sram");
    return (partition >= 0 && macro >= 0) ? 8 * partition + macro : -1;
  endfunction

  // Locals in this block would add a scope to the name that %m prints.
  initial begin
    instance_name = $sformatf("%m");
    known_changes = -1;
    flag = flag_of(instance_name);
  end

  // pins seen by the bench's enable checks
  always @(posedge clk) begin
    if (flag >= 0) begin
      note_access(flag, ce_in === 1'b1, we_in === 1'b1, addr_in, wd_in);
    end
  end

  // Name match, at the start or after a hierarchy separator
  function automatic bit name_matches(string name, string ending);
    int start;
    start = name.len() - ending.len();
    if (ending.len() == 0 || start < 0) begin
      return 1'b0;
    end
    if (name.substr(start, name.len() - 1) != ending) begin
      return 1'b0;
    end
    return start == 0 || name.substr(start - 1, start - 1) == ".";
  endfunction

  function automatic bit has_kind(fault_kind_t kind);
    return has_fault && fault.kind == kind;
  endfunction

  // word as read
  function automatic logic [BITS-1:0] read_word(logic [BITS-1:0] word);
    if (has_kind(FAULT_STUCK)) begin
      word[fault.bit_index] = fault.value;
    end
    return word;
  endfunction

  // word as stored by a write
  function automatic logic [BITS-1:0] written_word(logic [BITS-1:0] old_word, logic [BITS-1:0] new_word);
    if (has_kind(FAULT_NO_RISE) && !old_word[fault.bit_index]) begin
      new_word[fault.bit_index] = 1'b0;
    end
    if (has_kind(FAULT_NO_FALL) && old_word[fault.bit_index]) begin
      new_word[fault.bit_index] = 1'b1;
    end
    return new_word;
  endfunction

  function automatic bit couples(logic [ADDR_WIDTH-1:0] address, logic [BITS-1:0] old_word,
                                 logic [BITS-1:0] new_word);
    return has_kind(FAULT_COUPLING) && int'(address) == fault.address
           && old_word[fault.bit_index] != new_word[fault.bit_index] && new_word[fault.bit_index] == fault.rising;
  endfunction

  function automatic bit disturbs(logic [ADDR_WIDTH-1:0] address, logic [BITS-1:0] word);
    return has_kind(FAULT_DISTURB) && address != ADDR_WIDTH'(WORD_DEPTH - 1) && word === memory[address];
  endfunction

  always_ff @(posedge clk) begin
    logic [BITS-1:0] stored;

    // own fault, looked up again after every change
    if (known_changes != changes) begin
      has_fault = 1'b0;
      foreach (faults[ending]) begin
        if (name_matches(instance_name, ending)) begin
          has_fault = 1'b1;
          fault = faults[ending];
        end
      end
      known_changes = changes;
    end

    if (ce_in) begin
      rd_out <= read_word(memory[addr_in]);
      if (we_in) begin
        stored = written_word(memory[addr_in], wd_in);
        memory[addr_in] <= stored;
        if (couples(addr_in, memory[addr_in], stored)) begin
          memory[ADDR_WIDTH'(fault.address + fault.offset)][fault.bit_index] <= fault.value;
        end
        if (disturbs(addr_in, wd_in)) begin
          memory[addr_in + 1][fault.bit_index] <= !memory[addr_in + 1][fault.bit_index];
        end
      end
    end
  end

endmodule
