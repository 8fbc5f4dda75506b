// MBIST sequencer. A rising edge of the synchronised start level begins a run:
// the sequencer waits for the lookup pipeline and fill path to empty,
// invalidates both halves, clears the partitions' fail flags and runs March C-
// on the ping macros and then the pong macros, one operation a cycle over the
// registered command bus. Eight cycles after the last command it takes the
// partitions' fail flags and sets done.
module fcc_mbist
  import fcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         control_rst_n,
  input  logic                         reset_done,
  input  logic                         scan_en,

  input  logic                         start_level,
  input  logic                         lookup_idle_next,
  input  logic                         fill_idle_next,
  input  logic [PARTITIONS*MACROS-1:0] bank_fail,

  output logic                         running,
  output logic                         done,
  output logic                         invalidate,
  output logic [PARTITIONS*MACROS-1:0] fail_flags,

  output logic                         mbist_sel,
  output logic                         mbist_half,
  output logic                         mbist_ce,
  output logic                         mbist_we,
  output logic [7:0]                   mbist_addr,
  output logic                         mbist_data,
  output logic                         mbist_check,
  output logic                         mbist_clear
);

  localparam int FINISH_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    MARCH,
    FINISH
  } state_t;

  state_t     state;
  logic       start_sync;
  logic       start_previous;
  logic       start;
  logic       sequencer_clk;

  logic       half;
  logic [2:0] element;
  logic [7:0] address;
  logic       operation;
  logic [2:0] finish_count;

  logic       two_operations;
  logic       last_operation;
  logic       read_operation;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       drain_next;

  // start request
  fcc_sync u_start_sync (
    .clk (clk),
    .d   (start_level),
    .q   (start_sync)
  );

  // The edge detector follows the level in every cycle, reset included, so
  // leaving reset never starts a run and an edge seen in reset is dropped.
  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start = start_sync & ~start_previous & reset_done & ~running;

  // sequencer clock, running only for a run or a reset
  fcc_icg u_sequencer_gate (
    .clk       (clk),
    .enable    ((state != IDLE) | start | ~control_rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clk)
  );

  // March C- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign last_operation = ~two_operations | operation;
  assign read_operation = two_operations ? ~operation : (element == 3'd5);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign descending = element >= 3'd3;

  // drain check
  // invalidate is high exactly when the state is DRAIN and both paths are
  // idle. It is registered from the next cycle's state and idle flags: the
  // tile controller lies north of the partition row and the fill path south
  // of it, and the check computed in its own cycle crossed the row twice.
  assign drain_next = (state == IDLE) ? start : ((state == DRAIN) & ~invalidate);

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= drain_next & lookup_idle_next & fill_idle_next;
    end
  end

  // run state and counters
  always_ff @(posedge sequencer_clk) begin
    if (!control_rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      half <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
      finish_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            running <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (invalidate) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
          half <= 1'b0;
          element <= '0;
          address <= '0;
          operation <= 1'b0;
        end
        MARCH: begin
          operation <= ~last_operation;
          if (last_operation) begin
            address <= address + 8'd1;
            if (address == 8'hff) begin
              if (element == 3'd5) begin
                element <= '0;
                half <= 1'b1;
                if (half) begin
                  state <= FINISH;
                  finish_count <= '0;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        FINISH: begin
          finish_count <= finish_count + 3'd1;
          if (finish_count == 3'(FINISH_CYCLES - 1)) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // fail flags
  // They are read only while done is set, so neither a reset nor a new run
  // needs to clear them, and they hold still while the TAP samples them.
  always_ff @(posedge sequencer_clk) begin
    if ((state == FINISH) && (finish_count == 3'(FINISH_CYCLES - 1))) begin
      fail_flags <= bank_fail;
    end
  end

  // command bus register
  always_ff @(posedge sequencer_clk) begin
    if (!control_rst_n) begin
      mbist_sel <= 1'b0;
      mbist_half <= 1'b0;
      mbist_ce <= 1'b0;
      mbist_we <= 1'b0;
      mbist_addr <= '0;
      mbist_data <= 1'b0;
      mbist_check <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_sel <= (state == CLEAR) | (state == MARCH) | ((state == FINISH) & (finish_count != 3'(FINISH_CYCLES - 1)));
      mbist_half <= half;
      mbist_ce <= state == MARCH;
      mbist_we <= (state == MARCH) & ~read_operation;
      mbist_addr <= descending ? ~address : address;
      mbist_data <= read_operation ? read_value : write_value;
      mbist_check <= (state == MARCH) & read_operation;
      mbist_clear <= state == CLEAR;
    end
  end

endmodule
