// The tile controller's copies of read_half and tile_lost equal their originals
//
// read_half_east drives partitions 4 to 7 and tile_lost_fill the fill port's
// fill_tile_lost. Each has its original's reset and next state, so once a
// reset has been seen the two registers of each pair hold the same value in
// every cycle. Every input of the tile controller is free. The first flip
// comes 12 cycles after a reset at the earliest, so the base case runs 20
// deep: at 4, a copy that flipped a cycle late came out undecided.
module tile_copies_proof
  import fcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  control_rst_n,
  input  logic                  reset_done,
  input  logic                  lk_release,
  input  logic [PARTITIONS-1:0] retry_seen,
  input  logic                  first_beat,
  input  logic                  tile_complete,
  input  logic                  fill_fault,
  input  logic                  fill_enable,
  input  logic [9:0]            skew,
  input  logic [1:0]            clear_request,
  input  logic                  mbist_running,
  input  logic                  invalidate
);

  logic read_half;
  logic read_half_east;
  logic tile_lost;
  logic tile_lost_fill;

  fcc_tile u_tile (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .control_rst_n    (control_rst_n),
    .reset_done       (reset_done),
    .lk_release       (lk_release),
    .lk_ready         (),
    .retry_seen       (retry_seen),
    .fill_ready       (),
    .first_beat       (first_beat),
    .tile_complete    (tile_complete),
    .fill_fault       (fill_fault),
    .fill_enable      (fill_enable),
    .skew             (skew),
    .clear_request    (clear_request),
    .mbist_running    (mbist_running),
    .invalidate       (invalidate),
    .lookup_idle_next (),
    .fill_idle_next   (),
    .read_valid       (),
    .read_half        (read_half),
    .read_half_east   (read_half_east),
    .read_skew        (),
    .fill_skew        (),
    .fill_complete    (),
    .tile_lost        (tile_lost),
    .tile_lost_fill   (tile_lost_fill),
    .fill_error       (),
    .release_error    ()
  );

  // The registers start unknown, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (read_half_east == read_half);
      assert (tile_lost_fill == tile_lost);
    end
  end

endmodule
