Top: first sign-off run, and the rebuild that it called for
=============================================================

First final database and sign-off run, on the earlier route
-----------------------------------------------------------

The routed top of runs/route-fcc-3.rst (``5_2_route.odb``, before any ECO) was copied to ``build/fcc_old`` and taken
through the final stage as if it were the ECO's output, to try the final stage, the GDS and the sign-off run before
the rebuilt top reached them::

    cp build/fcc_old/5_2_route.odb build/fcc_old/5_3_eco.odb
    make do-final-fcc TOP=build/fcc_old FCC_BANK_DIR=build/fcc_bank FCC_THREADS=4

Found on the way:

- ``filler_placement`` stopped with DPL-0050 (no fillers for RVTN): the final stage offered LVT fillers only. It now
  offers the platform's fillers and decaps of all three flavours (commit d5f4fb4). With that the stage ended:
  42,818 cells, 6,454.2 um2, 23.3% SLVT, hold buffers 6.0% of cell area; the GDS merge found no orphan cell.
- Sign-off's netlist reader stopped at once (yosys: ``Cannot add cell \axi_pad_028448 because a signal with the same
  name was already created``): the tree's delay buffers and their nets shared names, which commit e33caee fixed for
  new builds. For this trial only, a script renamed the 145 such nets of the copied database (``NAME_net``); the run
  below is on that renamed copy, not on a database that the flow wrote.

``signoff run signoff/fcc.toml -D top=build/fcc_old -D bank=build/fcc_bank -D bank_signoff=build/signoff-bank-full -j 4
--only`` (every check but drc), 34 minutes: SIGNOFF FAIL, 24 passed; failed gatesim, slack, clocks, electrical and
record (no row yet). Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, levels, goals;
not applicable: frozen, antenna, rebuilt, faults. The run
was not recorded in runs/signoff.csv, since its database was edited by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the earlier route, before ECO
     - Cause, and what changed
   * - gatesim
     - ``test=mbist_fault`` fails on the synthesised and the final netlist: fail flags all zero
     - The top's gate-level runs name the partitions ``u_u_bankN``, and the bench planted its faults under
       ``u_bankN`` only. It now plants under that name too (commit bbcdcca). The partition's sign-off with the
       changed bench: SIGNOFF PASS, 27 checks, the same figures (``build/signoff-bank-full``).
   * - slack, capture
     - setup -268.5 ps SS, 34 endpoints, ``s_axi_awaddr[4]`` to ``u_regs/skew[9]``
     - Eight HB4xp67 hold buffers (about 600 ps) on every register input. In test mode the flow judged the register
       ports against axi_clk, which then reaches no register; sign-off's test modes judge them against clk's mean
       arrival with the test budget. The flow now adds those test budgets and sets the paths from axi_clk aside while
       test_mode is 1 (commit 4059275). The tree repair of the rebuild put in 28 hold buffers where the first try of
       the same rebuild had put in 2,869.
   * - slack, shift and capture hold
     - -122.3 ps SS, ``axi_rst_n`` to the first stage of its synchroniser
     - The same cause: the flow never held ``axi_rst_n`` against clk in test mode.
   * - slack, func
     - setup -46.3 ps (``u_tile/released``), hold -18.4 ps (scan input of a fill word register), before ECO
     - The earlier route's clock latencies lacked the delay buffers' wires; not judged further.
   * - clocks
     - port skew 53.5 ps func SS (``u_fill/beat_sub[14]``), 70.4 ps capture SS (``scan_exit_0``), at most 50
     - The ECO now measures each branch of the tree again on extracted parasitics and moves it by one delay buffer
       towards the mean (commit 46ea3fe).
   * - electrical
     - 363 pins over the 320 ps slew limit at SS
     - Before ECO; the ECO's repair_design takes them.

A trial of the new ECO steps on this route (up to its detailed route, which was left out): the branch balance
removed 12 delay buffers and added 4, repair took the design from -296.6 ps (the register ports' test budgets, with
the old hold buffers in place) to -27.6 ps setup (the fill beat gate's enable) and +0.1 ps hold, and 701 nets were
marked for routing.

Rebuild of the top
------------------

The top was rebuilt from its floorplan on the partition's signed-off views (``build/fcc_bank``, the default paths),
ten threads for the stages after placement and eight before::

    make eco-fcc FCC_THREADS=10

with these changes, each made before the stage that reads it:

- Floorplan (commit 4059275): a placement region ``beat`` (80 um wide, the lower third of the south strip, centred
  on the fill pins) holds the fill path's cells in the fan-in of the beat gate's enable, found by ``get_fanin``:
  10 cells, 1.1 um2.
- Test budgets of the register ports in the flow's sessions (commit 4059275, above).
- Tree balance with its delay buffer nets named apart from the buffers (commit e33caee, of the last session).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan to placement
     - as before; region ``beat`` 10 cells
   * - stitching
     - 18 chains of 342 or 343 flops, 1 lockup latch, 50 exit latches
   * - tree and balance
     - 120 delay buffers over 32 branches to 924.0 ps at SS; skew over both levels 67.1 ps SS, 66.9 ps FF
       (placement parasitics)
   * - repair after the tree
     - 214 buffers for slew; 28 hold buffers (2,869 on the first try, before the register ports' test budgets);
       -44.6 ps setup, ``fill_valid`` to ``u_tile/fill_error`` (the beat checks' other output, now 254 ps of wire
       from the tile controller in the north strip); hold -4.6 ps with test_mode at 0, +3.6 ps at 1

Global route, three tries
~~~~~~~~~~~~~~~~~~~~~~~~~

1. On the flow of commit 4059275: the first route left 645 edges over capacity, all on three nets
   (``control_rst_n``, ``read_half`` and the net of a reset buffer), each run straight up across partition 2 on M3,
   where the partition blocks every layer the router may use there. All pins of each net lay within that partition's
   span, so the channels fell outside the net's box. Repair on that route then ran 90 minutes before its first
   incremental route, which had not ended 30 minutes later; the run was stopped.
2. With ``move_crossing_buffers`` (commit 1ca8fe5; on a copy, ``build/fcc_b``): one buffer of each such net moves to
   the nearest channel's column (6 nets; one has no buffer on its smaller side). The first route ended without
   overflow, and repair took 25 minutes, but the last incremental route, after hold repair, stopped with GRT-0232:
   11 M2 edges one wire over at the west edge of the eastern relay's region. ``-allow_congestion`` stood only on
   ``-start_incremental``.
3. With ``-allow_congestion`` on ``-end_incremental`` too (commit 15d6d96), through make in ``build/fcc``:
   the first route left 1 edge over capacity (the copy of try 2 had none on the same database); the stage ended in
   58 minutes (3,498 s), with 955 buffers for 633 slew misses and 1 hold buffer, 135,477 um2 at 60% utilisation,
   and 84 edges over capacity after its last incremental route, all on M2 at the edges of the relay and collection
   regions (x = 491 to 497 um, 565 um and 711 to 716 um). Timing at global route, SS, in both values of test_mode:

   .. list-table::
      :header-rows: 1

      * - Path
        - Slack (ps)
      * - ``g_group[7].u_group/g_port[3].u_port/bank_line[2]`` to ``g_relay[0].u_relay/out_line[250]``
        - -98.6
      * - ``u_regs/s_axi_rdata[4]`` (test_mode 0)
        - -35.7
      * - ``u_tile/fill_complete``
        - -31.4
      * - ``u_fill/beat_sub[12]``, ``u_fill/g_word[0].word_register[49]``
        - -16.3, -13.4
      * - worst hold
        - +3.5

   The worst path runs from port 31, at the east end of the row, to the western relay, and its capture clock
   arrives 103.6 ps before its launch clock (726.7 against 830.3 ps, 37.0 ps of it given back as common path):
   on global-route parasitics the tree's branches lie further apart than the tree stage measured them on placement
   estimates. Measured again on ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` (the ECO's branch
   walk, SS, test_mode 1), the north taps' mean latencies span 797.2 to 882.7 ps (``clock_tap_north_6`` to
   ``clock_tap_north_2``), against 912.7 to 940.7 ps in the tree stage's report; the partitions' pins 826.7 to
   850.5 ps with their insertion delay, the fill and MBIST gates 826.1 to 861.0 ps. With -98.6 ps and 84 edges over capacity the route was not
   what detailed routing should start from: make had begun the detailed route, and it was stopped at once.

Not done
--------

- The rebuilt top has no detailed route, ECO, GDS or sign-off run: the session's time ran out after the third
  global route. ``build/fcc/5_1_grt.odb`` is that route; the next step is to balance the tree's branches on
  global-route parasitics at that stage (the ECO's branch balance, ``flow/fcc/eco_clock.tcl``, measured there)
  and to widen the M2 edges at the relay regions, then route.
- The ECO was tried on the earlier route up to its detailed route, which was stopped after 35 minutes in track
  assignment (it held 21.7 GB) to leave memory for the rebuilt top's route.
- No release run (``make signoff``) was started.

The project's own checks on the first final database
----------------------------------------------------

Run on ``build/fcc_old`` (the earlier route through the final stage, nets renamed as above, no ECO) with the signed-off
partition, with ``TOP=build/fcc_old`` and the netlist written from the renamed database
(``scripts/write_netlist.tcl``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checks``, flat timing
     - FAIL: setup -271.9 ps (capture, SS), hold -118.1 ps (shift, SS); 145 drivers without parasitics in every
       session, since the flow's SPEF predates the renaming. The check failed as it should on both counts.
   * - core skew across both levels
     - FAIL: 140.7 ps (func, SS; at most 100), with the same 145 clock nets lacking parasitics
   * - SLVT share
     - PASS: 23.6% of the design (top 23.3%, partition 23.6%)
   * - hold buffer area
     - PASS: top 6.00%, partition 4.38%
   * - utilisation and channels
     - PASS: starting utilisation 53.03%, now 55.73%, channels 9.94 um
   * - static IR drop, both levels
     - FAIL: VDD 3.41%, VSS 3.82% in the lookup case (top 3.13% and 3.41%, partition 0.29% and 0.41%; at most 3%)
   * - ``make fourstate``
     - PASS: every control output known in all 2,220 cycles after the resets; the AXI reset fault case fails
   * - ``make mbist-netlist``
     - PASS: all 64 macros, 5,159 cycles, 9,111 from start to status read; the planted fault (partition 5, macro 6) is
       reported
   * - ``make scan-shift``
     - PASS: 50 chains of 342 to 350 flops traced and shifted, 128 bits each through ``scan_out``; the broken cases
       fail
