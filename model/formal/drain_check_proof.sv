// MBIST drain check: the registered invalidate equals the check in its own cycle
//
// The reset pipeline, the tile controller and the sequencer are connected as
// in fcc, with every other input free. The check in its own cycle is (state == DRAIN) with both
// paths idle and both readies low, so the invariant below makes the register
// give that value in every cycle outside reset, where control_rst_n overrides
// invalidate at every register that it reaches.
module drain_check_proof
  import fcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         lk_release,
  input  logic [PARTITIONS-1:0]        retry_seen,
  input  logic                         first_beat,
  input  logic                         tile_complete,
  input  logic                         fill_fault,
  input  logic                         fill_enable,
  input  logic [9:0]                   skew,
  input  logic [1:0]                   clear_request,
  input  logic                         start_level,
  input  logic [PARTITIONS*MACROS-1:0] bank_fail
);

  localparam logic [2:0] DRAIN = 3'd1;

  logic core_rst_n;
  logic control_rst_n;
  logic reset_done;
  logic lk_ready;
  logic fill_ready;
  logic mbist_running;
  logic invalidate;
  logic lookup_idle_next;
  logic fill_idle_next;

  fcc_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .control_rst_n (control_rst_n),
    .bank_rst_n    (),
    .reset_done    (reset_done)
  );

  fcc_tile u_tile (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .control_rst_n    (control_rst_n),
    .reset_done       (reset_done),
    .lk_release       (lk_release),
    .lk_ready         (lk_ready),
    .retry_seen       (retry_seen),
    .fill_ready       (fill_ready),
    .first_beat       (first_beat),
    .tile_complete    (tile_complete),
    .fill_fault       (fill_fault),
    .fill_enable      (fill_enable),
    .skew             (skew),
    .clear_request    (clear_request),
    .mbist_running    (mbist_running),
    .invalidate       (invalidate),
    .lookup_idle_next (lookup_idle_next),
    .fill_idle_next   (fill_idle_next),
    .read_valid       (),
    .read_half        (),
    .read_half_east   (),
    .read_skew        (),
    .fill_skew        (),
    .fill_complete    (),
    .tile_lost        (),
    .tile_lost_fill   (),
    .fill_error       (),
    .release_error    ()
  );

  fcc_mbist u_mbist (
    .clk              (clk),
    .control_rst_n    (control_rst_n),
    .reset_done       (reset_done),
    .scan_en          (scan_en),
    .start_level      (start_level),
    .lookup_idle_next (lookup_idle_next),
    .fill_idle_next   (fill_idle_next),
    .bank_fail        (bank_fail),
    .running          (mbist_running),
    .done             (),
    .invalidate       (invalidate),
    .fail_flags       (),
    .mbist_sel        (),
    .mbist_half       (),
    .mbist_ce         (),
    .mbist_we         (),
    .mbist_addr       (),
    .mbist_data       (),
    .mbist_check      (),
    .mbist_clear      ()
  );

  // history
  // The registers start unknown, so the checks wait for a reset.
  logic       reset_seen = 1'b0;
  logic       gate_open;
  logic [2:0] state_before;
  logic       running_before;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      reset_seen <= 1'b1;
    end
    gate_open <= u_mbist.u_sequencer_gate.enable;
    state_before <= u_mbist.state;
    running_before <= u_mbist.running;
  end

  // fill path
  // fcc_fill completes a tile only with a beat, which it takes only while
  // fill_ready is high.
  always_comb begin
    assume (!tile_complete || fill_ready);
  end

  // drain check
  always_ff @(posedge clk) begin
    if (reset_seen && control_rst_n) begin
      assert (invalidate == ((u_mbist.state == DRAIN) & u_tile.lookup_idle & ~lk_ready & u_tile.fill_idle &
                             ~fill_ready));
    end
  end

  // a run holds running high in every state but IDLE
  always_comb begin
    if (reset_seen && control_rst_n) begin
      assert (u_mbist.running == (u_mbist.state != 3'd0));
    end
  end

  // closed sequencer gate
  always_comb begin
    if (reset_seen && !gate_open) begin
      assert ((u_mbist.state == state_before) && (u_mbist.running == running_before));
    end
  end

endmodule
