=============
Design review
=============

The plan was reviewed twice against the requirements by working concrete cases through it. Rows R1 to R13 come from
the first review and rows S1 to S5 from the second, which worked cases through the revised plan. Rows T1 to T4 come
from a review of the change to the response collection (two OR chains meeting at an L6 register in the middle of the
row) and of the constraints that came with it, worked on the placed top. Rows U1 to U8 come from a review of the
partition's column gap and of the test-mode reset constraints. Rows V1 to V4 come from a review of the registered
MBIST drain check, done against the interface alone by a reviewer who had not written the change: the reviewer
proved the register equal to the old check with sby (with the clock gate as a wire and as a latch), ran the old and
new tile controller and sequencer in lockstep in Icarus (4 seeds of 3 million cycles, no mismatch), and ran directed
top-level tests on both. Rows W1 to W3 come from a review of the tile controller's copies of ``read_half`` and
``tile_lost`` by a reviewer who had not written them: the reviewer read the synthesised netlist, reproduced the
merge in Yosys, ran the proofs and six faulty copies of their own in sby, and ran the bench on the change and on two
faulty copies (``signoff run --only lock,design,bench``); placement and timing of the copies were not checked. Every row is a fault
shown by a failing case, and the plan (``doc/plan.rst``) and the interface (``doc/interface.rst``) carry each fix. The
first review also recomputed the plan's main sizes and budgets, which held and are derived in the plan.

The status column says whether the covering runs have been run (bench runs by ``signoff run --only bench``, the
models by ``make model``). Runs that do not exist yet are marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 14 24 7 22 21 8

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Lookups after a release or before the first tile were answered from the wrong half.
     - The engines release tile t while the next fill is at beat 1,200. ``lk_ready`` stays high for about 800 cycles
       and lookups meant for t+1 receive bytes of t as hits. After reset ``lk_ready`` rose with no valid half.
     - serious
     - ``lk_ready`` needs a readable tile, no pending release, no swap, no MBIST run and reset gone. A release
       lowers it in the next cycle.
     - ``test=exchange`` (release during a fill, lookups before the first tile), ``test=resets`` (lookups right after
       reset)
     - run
   * - R2
     - A reservation keyed by port alone could starve a replay.
     - Ports 3 and 7 send one request a cycle to one sub-bank. Each new request takes the other's reservation, and
       port 3's replay always returns at its losing parity.
     - serious
     - The fix then made, a reservation of port and line with a 32-cycle expiry, failed in turn (S3). The priority
       window replaced the reservation.
     - message model (three ports), ``test=merge`` (worst-case wait on a hot sub-bank)
     - run
   * - R3
     - The read-half flip could overtake the last fill words.
     - With the lookup pipeline empty, ``read_half`` flips two cycles after ``fill_last`` while the last words are
       still in the south strip, and they land in the new fill half.
     - moderate
     - The partition's fill port carries ``fill_half``, and the swap waits until the fill path is empty.
     - message model, pipeline model, ``test=exchange`` (the tile's last words read in the first cycles after a
       swap)
     - run
   * - R4
     - Core reset dropped accepted lookups without an answer.
     - Lookups accepted in the eight cycles before ``rst_n`` get neither a value nor a retry, and the engines'
       scoreboards lose their tags.
     - serious
     - The valid and tag delay line has no reset and runs on with hits forced off, so every lookup in flight
       leaves as a retry. ``rst_n`` stays low for at least 16 cycles.
     - ``test=resets`` (``rst_n`` alone in mid-traffic, every accepted tag answered once)
     - run
   * - R5
     - After reset or MBIST the fill resumed in mid-tile.
     - The builder, which was not reset, sends beat 732. The cache takes it as beat 0 and swaps in a tile whose
       words are 2,928 places off.
     - serious
     - ``fill_first`` marks beat 0 and the port discards beats until it. A misplaced ``fill_first`` or
       ``fill_last`` sets a sticky error. The handling of ``fill_ready`` after an error was revised by S4.
     - ``test=resets`` and ``test=mbist`` (both in mid-fill), ``test=errors`` (a short and a long tile)
     - run
   * - R6
     - A retry made during the swap drain was replayed against the new tile.
     - The last lookup of tile A loses at L3, the engines release A, the halves flip and the replay reads tile B as
       a hit.
     - serious
     - The engines release only when every lookup of the tile has its value. A request in the release cycle is
       answered from the released tile, and a retry after the release sets a sticky error.
     - message model, ``test=errors`` (a retry after the release sets STATUS.release_error)
     - run
   * - R7
     - The MBIST start was not safe across resets.
     - MBIST_CTRL still holds start after a test, and a later ``rst_n`` alone looks like a new start that wipes
       both halves. With ``tck`` stopped, a synchronous ``trst_n`` never resets the TAP.
     - serious
     - The core side reloads the synchronised request during reset, the TAP flops are reset asynchronously by
       ``trst_n``, and a core-in-reset status bit was added. The toggle crossing of this fix was later replaced by
       a level (S2).
     - ``test=mbist`` (``rst_n`` after a completed run, a start during ``rst_n``), ``test=resets`` (``trst_n``
       with ``tck`` stopped)
     - run
   * - R8
     - Holding ``scan_en`` constant in every mode fails sign-off and hides shift hold behind clock gates.
     - Case analysis set ``scan_en`` to 0, 1, 0 and 0 in the four modes. Sign-off rejects an inserted enable with
       one value in every mode, and with SE held at 1 the shift paths behind the ICGx1 gates were not timed as
       they run.
     - serious
     - ``scan_en`` is left free and timed as an input in shift.
     - ``signoff run --early`` and timing in shift mode, both levels
     - early run; shift timing planned
   * - R9
     - The south strip was a third too thin, and the outline moved with it.
     - 16 um gives about 290 usable tracks, while the west end carries about 430 wires. The north strip needs about
       48 um, not 45.
     - serious
     - Strips of about 48 and 24 um, a die of about 1,150 x 192 um, and a west block that takes the rest.
     - floorplan and global route of the top without overflow
     - planned
   * - R10
     - The IR split failed at the top, and capture was not counted.
     - One feed point a bump gave 2.7% at 1.6 W/mm², so 2.2% allows about 1.3 W/mm², while a partition in lookup
       reaches about 1.5 W/mm² at 1.25 times. Capture with random scan loads could enable all eight macros of a
       partition, about 2.2 W/mm².
     - serious
     - Feed points along the M9 straps under each pad, a split of 2.5% for the top and 0.5% for a partition, and
       SRAM enables held low in test mode (made unconditional by S5).
     - own IR script at 1.25 times each mode, sign-off IR at both levels
     - planned
   * - R11
     - A clock spine fed from the west edge cannot hold 100 ps at the fast corner.
     - 945 um of spine puts bank 7 about 380 ps after bank 0 at SS. At FF the cells speed up but the wires do not,
       which leaves 105 to 115 ps of skew.
     - serious
     - An unloaded trunk to the middle of the row, then a balanced tree of one to two to four to eight branches,
       with the top's registers at the same depth.
     - own flat skew script at SS and FF
     - planned
   * - R12
     - Fixed chain counts did not match the flop counts.
     - About 1,600 flops a partition put six chains under 300 flops against 392 at the top, outside the 5% window.
     - moderate
     - One chain length for the design, with each level's count derived after synthesis and the scan width a
       parameter.
     - own chain check
     - planned
   * - R13
     - Bank 7's ``scan_out`` had no setup margin in shift.
     - The exit latch opens at 5.0 ns, and about 1 mm of wire to the west pins arrives at 5.65 to 5.72 ns against
       5.70 ns required.
     - moderate
     - The exit latch sits in the west block beside its ``scan_out`` pin.
     - shift-mode timing of the top, scan shift simulation
     - planned
   * - S1
     - After a core reset or an MBIST run, replays read another tile without any error.
     - The engines read tile T while T+1 is half filled, and ``rst_n`` alone is pulsed. Both halves become invalid,
       the rest of T+1 is discarded, and the builder, not told, starts T+2 at the next ``fill_first``. Once T+2 is
       readable the engines replay their lookups of T and receive bytes of T+2 as hits. An MBIST run does the same.
     - serious
     - A tile_lost level on ``lk_tile_lost`` and ``fill_tile_lost``, high from reset or an MBIST run until the next
       beat 0. The engines drop everything they hold for the old tile, and the builder resends the oldest
       unreleased tile.
     - ``test=resets``, ``test=mbist``, message model
     - run
   * - S2
     - A TAP reset could start MBIST in live traffic.
     - The start crossed as a toggle in flops reset by ``trst_n``. After one boot-time run the toggle is 1, and a
       ``trst_n`` alone during lookups returns it to 0. The core sees a change, starts a run and destroys both
       tiles.
     - serious
     - The start request is a level that ``trst_n`` clears, and a run starts only on the rising edge of the
       synchronised level, outside reset and not during a run.
     - ``test=mbist`` (``trst_n`` after an odd number of runs, in traffic), ``test=resets``
     - run
   * - S3
     - One reservation per sub-bank did not bound replays, and a two-port model could not show it.
     - All requests go to one sub-bank for different lines and replays return after 9 cycles. Port 0 requests
       alone in cycles 0, 9, 18 and wins, ports 1 to 3 request in cycles 1, 10, 19. Ports 1 and 2 take turns
       winning and holding the reservation, and port 3 is never served.
     - serious
     - The reservation is gone. Every sub-bank orders ports from one window port that moves on every 32 cycles,
       and engines replay within 32 cycles, which bounds the wait as the interface states. The model has three
       ports.
     - message model (three ports), pipeline model, ``test=merge`` (this case and the worst-case wait),
       ``test=model_cases``
     - run
   * - S4
     - The fill port hung after a misplaced or discarded ``fill_last``.
     - The builder sends ``fill_last`` on beat 999. The half is invalid, yet ``fill_ready`` stays low until a swap
       that needs a complete tile, so no beat is ever taken again. A legal stream after ``rst_n`` in mid-tile did
       the same, because the discarded remainder ends with ``fill_last``.
     - serious
     - Only a ``fill_last`` that completes a valid tile lowers ``fill_ready``. After any other, the port keeps it
       high and waits for ``fill_first``, and a restarted tile that completes correctly is valid.
     - ``test=errors`` (``fill_last`` on beat 999, then a good tile), ``test=resets`` (``rst_n`` in mid-tile)
     - run
   * - S5
     - Scan data could enable the SRAMs through the MBIST path.
     - Test mode held the enables low unless MBIST drove them, but the sequencer and collars are scan flops. A
       pattern that loads their select and enables with 1 turns on up to 64 macros in a 1.0 GHz capture, 192 mW at
       3 mW each, where the IR plan counted none.
     - serious
     - ``test_mode`` alone forces ``ce_in`` and ``we_in`` low after the BIST mux. MBIST runs with ``test_mode``
       at 0 and needs no exception.
     - ``test=test_mode`` (a tile filled with ``test_mode`` high leaves the half's older words), scan shift simulation (macro enables stay low under random loads), own IR script in capture
     - bench run; scan simulation and IR planned
   * - T1
     - At speed, the partition chains' exit latches would leave the chain paths timed as one-cycle paths.
     - With exit latches beside the ``scan_out`` pins, the path from partition 7's ``scan_out[3]`` ends at the latch's
       D pin, which the exception on the ``scan_out`` ports does not reach. In capture it misses by 250 ps, and
       seven chains from partitions 5 to 7 fail.
     - serious
     - The at-speed exceptions also cover paths through the partitions' ``scan_out`` pins and into the lockup and
       exit latches, with the same reason.
     - top timing of a stitched development database in capture
     - run
   * - T2
     - The new input delays of the asynchronous resets were counted inside their ``set_max_delay`` bounds.
     - ``trst_n`` starts at its 16 ns input delay against a 24 ns bound, so the on-chip path had 20% of the ``tck``
       period and not the stated 60%. ``rst_n`` and ``axi_rst_n`` likewise had 600 of 1,000 ps and 1,200 of
       2,000 ps.
     - minor
     - Each bound is raised by the input delay, so the block keeps the time that the crossings state.
     - top constraint check (``make place-fcc``)
     - run
   * - T3
     - The control reset still crosses most of the row in one cycle.
     - The placer put ``control_rst_n`` at x = 320 um in the south strip. Its path to port 29's L7 has +6.7 ps at
       SS with ideal clocks, so clock skew in the wrong direction can break it.
     - minor
     - None yet. Fencing the register in the middle of the row costs the test-mode path from ``rst_n`` through the
       reset bypass about 150 ps, which has only +27 ps in capture. Post-tree repair is to hold both, and a copy of
       the reset in each port group, one cycle later, is the fallback, which the interface would have to state.
     - timing after the clock tree
     - planned
   * - T4
     - The plan's budget table and the integration notes lagged the change.
     - The plan still gave the collection path as estimated only, without the L6 to L7 leg, and the integration
       notes did not say how long ``scan_en`` needs to settle before the launch pulse.
     - minor
     - Both are filled in.
     - documents
     - run
   * - U1
     - Holding both resets at 1 in shift left the test-mode reset untimed in every mode.
     - ``rst_n`` through the bypass to ``u_window`` and ``control_rst_n``: func and mbist hold ``test_mode`` at 0,
       shift and capture held ``rst_n`` at 1, yet the interface asked for a test-mode reset between patterns.
     - serious
     - ``rst_n`` is held in capture only and timed in shift, where ``scan_en`` is free; ``axi_rst_n`` is timed in
       both.
     - sign-off ``slack`` in shift
     - planned (top sign-off)
   * - U2
     - The interface's test-mode reset allowed ``clk`` stopped.
     - Both resets are synchronous and need 16 running clock cycles, and with ``scan_en`` at 1 the flops take SI.
     - serious
     - The interface asks for ``scan_en`` at 0, ``clk`` no faster than the shift clock, for the 16 cycles.
     - documents
     - run
   * - U3
     - The bench reset in test mode at 1 GHz, which the new rule does not allow.
     - ``+test=test_mode``: ``rst_n`` low for STATUS_SETTLE + 18 cycles at a 1 ns period, with lookups running.
     - serious
     - The bench slows ``clk`` to the 10 ns shift period from the reset's assertion to two edges after release.
     - bench ``test=test_mode``
     - run
   * - U4
     - Holding ``rst_n`` in capture hides stuck-at faults on the core reset legs from at-speed patterns.
     - With ``rst_n`` at 1, ``core_rst_n`` stuck at 1 and the reset terms of the window counter and the control
       reset register are never observed in an at-speed capture.
     - minor
     - Those faults need patterns captured at the shift rate, which the shift mode times. ``axi_rst_n`` is no
       longer held.
     - none (no fault grading in the project)
     - open
   * - U5
     - The reset crossing's reason still said the tester drives ``rst_n`` in step with ``clk``.
     - ``signoff/fcc.toml``, reset crossing.
     - minor
     - The reason names the shift rate.
     - documents
     - run
   * - U6
     - The new macro positions cost power grid vias.
     - 110 M4 to M5 vias at x = 38.93 um (column 1's pin edge) and 57 M2 to M5 vias at x = 73.97 um (the end of the
       gap's rows) are not inserted (PDN-0110, PDN-0195).
     - minor
     - None yet: grid and IR pass (0.33%), and moving the M5 offset rebuilds the partition.
     - sign-off ``grid`` and ``ir`` of the partition
     - run
   * - U7
     - The floorplan fault case did not test the new gap check, and the check did not hold the outer columns.
     - The case measured its gap after mirroring column 1 and put column 2 onto column 1's macro; pairs moved 3.28 um
       inward with a 14 um gap passed.
     - minor
     - The case measures on the south row and also moves column 0; the check wants the outer columns flush, and the
       make target looks for each planted fault's own message.
     - ``make check-floorplan-fcc_bank``
     - run
   * - U8
     - Comments and documents still described the abutting columns.
     - The tree stage's reason for ``-no_obstruction_aware``, the README and the pending slew row.
     - minor
     - Updated; the slew row left with the partition's sign-off.
     - documents
     - run
   * - V1
     - The drain check can fire in the cycle in which ``lk_ready`` or ``fill_ready`` is still high. This is older
       than the register, which keeps it exactly.
     - A run starts in the cycle after a flip. The lookup drain count is at 9 from before the flip, so
       ``invalidate`` rises with ``lk_ready`` high: the 32 lookups taken at that edge come back as 18 hits with
       unknown data and 14 retries while the tile-lost level is high. Likewise ``fill_enable`` rising in the start
       cycle lets a beat 0 in that is then dropped. The interface's MBIST steps say the run waits for an empty
       pipeline, and lookups taken before ``lk_ready`` fell are answered normally.
     - serious
     - The idle flags that the register takes also require each ready's next value to be low, so a ready that
       rises at the start edge holds off the invalidate. ``make proof`` shows the register equal to the check in
       its own cycle with both readies low, and fails on a tile controller without the new term.
     - bench ``test=mbist``; ``make proof``
     - run
   * - V2
     - With the start level unknown, the registered check is unknown in four-state simulation where the old one was
       0.
     - Without a ``trst_n`` pulse, Test-Logic-Reset reached by ``tms`` leaves the start level as it is; after reset
       ``invalidate`` reads X in 3,000 of 3,000 cycles in the reviewer's run, against 0 before.
     - minor
     - None in the design: the four-state netlist run pulses ``trst_n``, as the interface's reset order asks, and
       passed on the new synthesised netlist (runs/route-fcc-8.rst).
     - ``make fourstate``
     - run
   * - V3
     - Paths from ``fill_ready`` in the tile controller through the fill path's beat checks back into the tile
       controller remain, and they cross the row twice where the tile controller is north of it.
     - ``fill_ready`` to ``transfer``, ``first_beat``, ``tile_complete`` and ``fill_fault`` and on to
       ``fill_complete``, ``fill_error``, ``fill_ready``, ``fill_skew`` and ``tile_lost``.
     - minor
     - None: these paths had 54 to 231 ps of slack with the double crossing (``make crossings-fcc``), and they are
       listed by that check.
     - ``make crossings-fcc``
     - run
   * - V4
     - Comments of the change were loose: the sequencer's said that one cycle cannot cross the row twice, and the
       tile controller's did not say that the flags predict the next cycle only outside reset.
     - The fill path's double crossing of V3, and the reset cycles.
     - minor
     - Both comments reworded; the connection lists realigned.
     - documents
     - run
   * - W1
     - Synthesis merged ``tile_lost`` into its copy, so one register still drove ``lk_tile_lost``, the status
       register and ``fill_tile_lost``, from beside the fill pins. The floorplan's guard looked only for the copy's
       name, which the merged register carried.
     - The synthesised netlist had ``tile_lost_fill`` and no ``tile_lost`` register (43 flops in the tile
       controller against 42 before, where 44 were meant); Yosys's ``opt_merge`` joins two registers with equal
       inputs, and a ``keep`` on the variables did not stop it.
     - major
     - Both registers of each pair are written in blocks of their own marked ``(* keep *)``, which keeps them apart
       (the netlist then has all four). The floorplan stops (FLW 207) unless each original and its copy are two
       registers, and it stopped so on a netlist synthesised without the ``keep``.
     - flow/fcc/floorplan.tcl (FLW 207), runs/route-fcc-9.rst
     - run
   * - W2
     - The proof of the copies ran 4 cycles deep, and a flip comes 12 cycles after a reset at the earliest, so a copy
       that flipped a cycle late came out undecided instead of failing. The pass itself was sound.
     - Two faulty copies of ``read_half_east`` (enabled by ``flipped``, and gated by ``~invalidate``): UNKNOWN at
       depth 4, FAIL at step 12 with depth 20.
     - minor
     - The proof runs 20 deep.
     - ``make proof``
     - run
   * - W3
     - After a scan load without a core reset, a copy of ``read_half`` that toggles its own value could stay apart
       from the original for good, since MBIST's invalidate does not touch either.
     - A scan load that puts 0 in ``read_half`` and 1 in ``read_half_east``: every later flip toggles both, so the
       east partitions read the other half.
     - minor
     - ``read_half_east`` takes ``read_half``'s next state, so the two agree again from the first edge after a scan
       load (and no path runs from the copy back to the tile controller, which the first fix, the inverse of
       ``read_half`` at a flip, left as a loop across the row: ``make crossings-fcc`` failed on it at placement);
       ``tile_lost_fill`` agrees again at the next invalidate or first beat. Nothing in the scan, MBIST or TAP
       tests depends on the two agreeing, since each of them resets first.
     - ``make proof`` (the copies' proof holds for the new form)
     - run
