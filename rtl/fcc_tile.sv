// Tile exchange. The read half holds the readable tile and the fill half takes
// the next one. Once the fill half is complete and the readable tile is
// released or missing, both ports stay stopped until the lookup pipeline and
// the fill path are empty, and then the halves flip with the SKEW latched at
// the new tile's beat 0. lk_ready, fill_ready, tile_lost and the sticky
// errors live here.
module fcc_tile
  import fcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  control_rst_n,
  input  logic                  reset_done,

  input  logic                  lk_release,
  output logic                  lk_ready,
  input  logic [PARTITIONS-1:0] retry_seen,

  output logic                  fill_ready,
  input  logic                  first_beat,
  input  logic                  tile_complete,
  input  logic                  fill_fault,

  input  logic                  fill_enable,
  input  logic [9:0]            skew,
  input  logic [1:0]            clear_request,

  input  logic                  mbist_running,
  input  logic                  invalidate,
  output logic                  lookup_idle_next,
  output logic                  fill_idle_next,

  output logic                  read_valid,
  output logic                  read_half,
  output logic                  read_half_east,
  output logic [9:0]            read_skew,
  output logic [9:0]            fill_skew,
  output logic                  fill_complete,
  output logic                  tile_lost,
  output logic                  tile_lost_fill,
  output logic                  fill_error,
  output logic                  release_error
);

  localparam int LOOKUP_DRAIN = 9;
  localparam int FILL_DRAIN = 4;

  logic       released;
  logic       release_taken;
  logic       swap_ready;
  logic       flip;
  logic       flipped;
  logic [3:0] lookup_quiet;
  logic [2:0] fill_quiet;
  logic       lookup_idle;
  logic       fill_idle;
  logic       lk_ready_next;
  logic       fill_ready_next;
  logic [1:0] clear_seen;
  logic [1:0] clear_pulse;
  logic       any_retry;
  logic [1:0] released_delayed;
  logic       release_event;
  logic       fill_fault_seen;
  logic       release_event_seen;
  logic       fill_error_held;
  logic       release_error_held;

  // drain counts
  // The pipeline has a fixed latency, so a lookup pipeline that has not taken
  // a request for nine cycles is empty. The fill path likewise empties four
  // cycles after its last beat, the partition's write included.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      lookup_quiet <= '0;
      fill_quiet <= '0;
    end else begin
      if (lk_ready) begin
        lookup_quiet <= '0;
      end else if (!lookup_idle) begin
        lookup_quiet <= lookup_quiet + 4'd1;
      end

      if (fill_ready) begin
        fill_quiet <= '0;
      end else if (!fill_idle) begin
        fill_quiet <= fill_quiet + 3'd1;
      end
    end
  end

  assign lookup_idle = lookup_quiet == 4'(LOOKUP_DRAIN);
  assign fill_idle = fill_quiet == 3'(FILL_DRAIN);

  // idle flags one cycle ahead
  // The MBIST drain check registers these, so that its paths cross the
  // partition row once. Outside reset each equals the next cycle's idle flag
  // with its ready low. A ready that rises at the edge that starts a run must
  // hold off the invalidate, or that edge would take a transfer and drop it.
  // The release and tile_complete terms of the readies' next values are left
  // out here, because each is high only while its ready is.
  assign lookup_idle_next = ~lk_ready & ~(reset_done & ~mbist_running & read_valid & ~released) &
                            (lookup_idle | (lookup_quiet == 4'(LOOKUP_DRAIN - 1)));
  assign fill_idle_next = ~fill_ready & ~(reset_done & ~mbist_running & fill_enable & ~fill_complete & ~flipped) &
                          (fill_idle | (fill_quiet == 3'(FILL_DRAIN - 1)));

  // swap decision
  assign release_taken = lk_release & lk_ready;
  assign swap_ready = fill_complete & (~read_valid | released) & ~mbist_running;
  assign flip = swap_ready & lookup_idle & fill_idle;

  // tile state
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      read_valid <= 1'b0;
      released <= 1'b0;
      fill_complete <= 1'b0;
      flipped <= 1'b0;
    end else begin
      flipped <= flip;

      if (invalidate) begin
        read_valid <= 1'b0;
        released <= 1'b0;
        fill_complete <= 1'b0;
      end else if (flip) begin
        read_valid <= 1'b1;
        released <= 1'b0;
        fill_complete <= 1'b0;
      end else begin
        if (release_taken) begin
          released <= 1'b1;
        end
        if (tile_complete) begin
          fill_complete <= 1'b1;
        end
      end
    end
  end

  // tile_lost and its copy for the fill port
  // fill_tile_lost leaves from beside the fill pins, whose budget leaves too
  // little for the wire from the tile controller (runs/route-fcc-9.rst). The
  // copy has tile_lost's reset and next state, so the two are equal in every
  // cycle once reset (model/formal proves it), and after a scan load they
  // agree again at the next invalidate or first beat. Synthesis would merge
  // the two, so both blocks are kept.
  (* keep *) always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      tile_lost <= 1'b1;
    end else if (invalidate) begin
      tile_lost <= 1'b1;
    end else if (first_beat) begin
      tile_lost <= 1'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      tile_lost_fill <= 1'b1;
    end else if (invalidate) begin
      tile_lost_fill <= 1'b1;
    end else if (first_beat) begin
      tile_lost_fill <= 1'b0;
    end
  end

  // halves and SKEW
  // read_half_east is a copy of read_half for partitions 4 to 7, so that
  // neither register drives the whole row in one cycle (runs/route-fcc-9.rst).
  // It has read_half's reset and takes read_half's next state, so the two are
  // equal in every cycle once reset (model/formal proves it) and again from
  // the first edge after a scan load. It holds no value of its own, so no
  // path runs from it back to the tile controller and across the row again.
  // Synthesis would merge the two, so both blocks are kept.
  (* keep *) always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      read_half <= 1'b0;
    end else if (flip) begin
      read_half <= ~read_half;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      read_half_east <= 1'b0;
    end else begin
      read_half_east <= flip ? ~read_half : read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (flip) begin
      read_skew <= fill_skew;
    end
    if (first_beat) begin
      fill_skew <= skew;
    end
  end

  // port ready
  // fill_ready waits one cycle after the flip, so it rises after lk_ready.
  // It falls one edge ahead of the fill path's reset, so that no beat is
  // taken at the edge that resets the path.
  assign lk_ready_next = reset_done & ~mbist_running & read_valid & ~released & ~release_taken;
  assign fill_ready_next = reset_done & ~mbist_running & fill_enable & ~fill_complete & ~tile_complete & ~flipped;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      lk_ready <= 1'b0;
    end else begin
      lk_ready <= lk_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= fill_ready_next;
    end
  end

  // write-one-to-clear requests
  // A request lasts one axi_clk cycle, which is two clk cycles, so only its
  // first clk cycle clears.
  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  assign clear_pulse = clear_request & ~clear_seen;

  // retries after the release
  // retry_seen and any_retry each add one register on the way from L7, so
  // released is delayed by two to line up with the answer it judges.
  always_ff @(posedge clk) begin
    any_retry <= |retry_seen;
  end

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      released_delayed <= '0;
    end else begin
      released_delayed <= {released_delayed[0], released};
    end
  end

  assign release_event = any_retry & released_delayed[1];

  // sticky errors
  // The clear request reaches clk one edge after the write that carries it.
  // In that cycle each bit reads as cleared unless its event came at the
  // write's own edge, so a read and the next state both see the bit as it
  // stands after the write.
  always_ff @(posedge clk) begin
    fill_fault_seen <= fill_fault;
    release_event_seen <= release_event;
  end

  assign fill_error = fill_error_held & (~clear_pulse[0] | fill_fault_seen);
  assign release_error = release_error_held & (~clear_pulse[1] | release_event_seen);

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      fill_error_held <= 1'b0;
      release_error_held <= 1'b0;
    end else begin
      fill_error_held <= fill_fault | fill_error;
      release_error_held <= release_event | release_error;
    end
  end

endmodule
