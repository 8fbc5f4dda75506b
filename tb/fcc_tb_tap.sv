// IEEE 1149.1 controller for the test access port, with its own free-running tck
module fcc_tb_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit running;
  int errors;

  // what the controller has loaded, as the TAP should hold it
  bit [3:0] instruction;
  bit [3:0] ir_shifted;
  bit dr_last_bit;
  bit request_level;
  realtime request_time;
  event request_raised;

  // tck period, changed only between scans
  real half_period;

  // entry into Update-DR, half a period ahead of the falling edge that updates
  event update_dr_entered;

  initial begin
    real offset;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;

    // trst_n starts high so that the first reset_by_trst gives a falling edge. From a two-state start of 0 there
    // is no edge, and with tck stopped the TAP would keep whatever state it started in.
    trst_n = 1'b1;
    running = 1'b1;
    errors = 0;
    state = TEST_LOGIC_RESET;
    instruction = IR_IDCODE;
    ir_shifted = '0;
    dr_last_bit = 1'b0;
    request_level = 1'b0;
    request_time = 0;
    half_period = 20.0;

    // tck edges fall 0.3 ns after a whole nanosecond, clear of the clk edges at the 1 ns period
    offset = 3.3 + $urandom_range(30);
    #(offset);
    forever begin
      if (running) begin
        #(half_period) tck = 1'b1;
        #(half_period) tck = 1'b0;
      end else begin
        #(1.0);
      end
    end
  end

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %t: TAP %s", $realtime, text);
  endfunction

  // Update-IR and Update-DR act on the falling edge of tck
  always @(negedge tck) begin
    if (trst_n && state == UPDATE_IR) begin
      instruction = ir_shifted;
    end
    if (trst_n && state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      if (dr_last_bit && !request_level) begin
        request_time = $realtime;
        ->request_raised;
      end
      request_level = dr_last_bit;
    end
  end

  // One tck cycle. TMS and TDI change just after the falling edge; TDO is sampled just before the rising edge
  // and must not move on it.
  task automatic step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    #1;
    tms = mode;
    tdi = data_in;
    #(half_period - 2);
    data_out = tdo;
    if (state != SHIFT_DR && state != SHIFT_IR && data_out !== 1'b0) begin
      fail($sformatf("TDO %b outside Shift-IR and Shift-DR (state %s)", data_out, state.name()));
    end
    @(posedge tck);
    if (state == SHIFT_IR) begin
      ir_shifted = {data_in, ir_shifted[3:1]};
    end
    if (state == SHIFT_DR) begin
      dr_last_bit = data_in;
    end
    state = next_state(state, mode);
    if (state == UPDATE_DR) begin
      ->update_dr_entered;
    end
    #(half_period - 1);
    if (tdo !== data_out) begin
      fail("TDO changed on the rising edge of tck");
    end
  endtask

  task automatic idle(int count);
    bit ignored;
    repeat (count) begin
      step(1'b0, 1'b0, ignored);
    end
  endtask

  task automatic reset_by_tms();
    bit ignored;
    repeat (5) begin
      step(1'b1, 1'b0, ignored);
    end
    step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle or Test-Logic-Reset back to Run-Test/Idle
  task automatic ir_scan(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0, 1'b0, ignored);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle or Test-Logic-Reset into Update-DR
  task automatic dr_scan_to_update(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit ignored;
    data_out = '0;
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0, 1'b0, ignored);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    step(1'b1, 1'b0, ignored);
  endtask

  task automatic dr_scan(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit ignored;
    dr_scan_to_update(length, data_in, data_out);
    step(1'b0, 1'b0, ignored);
  endtask

  // into Shift-IR and part of an instruction, left there
  task automatic partial_ir_scan(input bit [3:0] code, input int count);
    bit ignored;
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0, 1'b0, ignored);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < count; i++) begin
      step(1'b0, code[i], ignored);
    end
  endtask

  // trst_n pulse, tck held
  task automatic pulse_trst();
    trst_n = 1'b0;
    state = TEST_LOGIC_RESET;
    instruction = IR_IDCODE;
    request_level = 1'b0;
    #(5 * half_period);
    trst_n = 1'b1;
    #(2.7 * half_period);
    running = 1'b1;
  endtask

  // trst_n with tck stopped
  task automatic reset_by_trst();
    running = 1'b0;
    #(3 * half_period);
    pulse_trst();
  endtask

  // A DR scan whose Update-DR is cut by trst_n shortly after its falling edge, while the controller is still in
  // Update-DR. tck runs on until its next falling edge, with trst_n still low.
  task automatic dr_scan_reset_in_update(input int length, input bit [127:0] data_in, input real delay);
    bit [127:0] ignored;
    dr_scan_to_update(length, data_in, ignored);
    @(negedge tck);
    #(delay);
    running = 1'b0;
    pulse_trst();
  endtask

endmodule
