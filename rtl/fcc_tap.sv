// IEEE 1149.1 test access port with a 4-bit instruction register. MBIST_CTRL
// holds the MBIST start level, MBIST_STATUS captures the run state and the
// fail flags; the fail flags cross from clk only while the synchronised done
// is set. The controller, instruction and start level reset on trst_n
// without tck, and TDO changes on the falling edge.
module fcc_tap
  import fcc_pkg::*;
(
  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,

  output logic                         start_level,
  input  logic                         mbist_running,
  input  logic                         mbist_done,
  input  logic                         reset_done,
  input  logic [PARTITIONS*MACROS-1:0] fail_flags
);

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1FCC_0001;
  localparam int          STATUS_BITS = 3 + PARTITIONS * MACROS;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]             state;
  logic [3:0]             next_state;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] status_capture;
  logic                   status_running;
  logic                   status_done;
  logic                   status_reset_done;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The update stages load on the falling edge of tck in Update-IR and
  // Update-DR, as IEEE 1149.1 has them.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // MBIST status into tck
  fcc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (tck),
    .d   ({reset_done, mbist_done, mbist_running}),
    .q   ({status_reset_done, status_done, status_running})
  );

  assign status_capture = {status_done ? fail_flags : '0, ~status_reset_done, status_done, status_running};

  // data registers
  // One shift register serves every data register; TDI enters at the top bit
  // of the selected one and TDO reads bit 0.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= STATUS_BITS'(IDCODE_VALUE);
        MBIST_CTRL:   data_shift <= STATUS_BITS'(start_level);
        MBIST_STATUS: data_shift <= status_capture;
        default:      data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       data_shift[31:0] <= {tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift <= {tdi, data_shift[STATUS_BITS-1:1]};
        default:      data_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_level <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
      start_level <= data_shift[0];
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
