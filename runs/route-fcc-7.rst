Top: complete sign-off of the second ECO, hand-off read-back, and a rebuild for the tile path and clock leaves
===========================================================================================================

Complete sign-off of the second ECO's database
----------------------------------------------

The databases are those of runs/route-fcc-6.rst (second ECO, ten threads), copied to a folder of their own so
that the rebuild below could not change them under the run:

``signoff run signoff/fcc.toml -D top=build/fcc-eco2 -D bank=build/fcc_bank -D bank_signoff=build/signoff-bank-full
-j 5 --record --out build/signoff-top-complete``, every check, drc included, 5,044 s:

``SIGNOFF OPEN fcc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna,
rebuilt, faults, record``

OPEN means that every miss has its row in ``signoff/pending``; none is new. The figures written to
``runs/signoff.csv`` are the same as before. This is the top's first complete run in all four modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - PASS, 3 of 3 items: no wire, via or pin of the database missing from the GDS, no cell that differs, 0
       violations of the 258 rules judged, on 468 of the die's 2,340 windows (the command's sample); 310,790 markers
       in 20 rules that stock blocks break too, which the command does not judge
   * - slack
     - OPEN, setup -112.1 ps in func, capture and mbist (the tile controller's path through the MBIST gates)
   * - clocks
     - OPEN, clock slew 137.6 ps at TT (three leaves); port skew 65.5 ps at ``scan_exit_0`` in capture mode
   * - electrical
     - OPEN, 65 slew pins over 320 ps at SS, 19 at TT, 13 at FF
   * - the 26 others
     - PASS, gatesim (20 of 20), mutants, coverage, lvs, ir, routing, equiv and crossings among them

Hand-off read-back
------------------

``make check-handoff`` loads the views of ``make handoff`` (written from the same databases) in 14 sessions of
OpenROAD: each level's LEF against its Liberty at the slow, typical and fast corners, and each level's netlist with
its SPEF and the SDC of each mode at SS. All 14 passed:

::

  CHECK handoff_fcc_views PASS slow: 1793 signal pins agree between fcc.lef and fcc_slow.lib; supplies VSS, VDD are plain inputs in the Liberty
  CHECK handoff_fcc_netlist PASS func: linked, every net with loads annotated (146 drivers reach nothing), every endpoint constrained; setup -112.1 ps, hold 9.8 ps at SS; cells driving nothing: place20994/Y
  CHECK handoff_fcc_bank_netlist PASS func: linked, every net with loads annotated (120 drivers reach nothing), every endpoint constrained; setup 14.5 ps, hold 16.4 ps at SS

The setup slack of each netlist equals sign-off's (-112.1 ps at the top, +14.6 ps in the partition). Two findings
for integration:

- ``write_timing_model`` gives the supplies ``VDD`` and ``VSS`` as plain inputs without capacitance, not as
  ``pg_pin`` groups, in every Liberty view of both levels.
- The top's netlist holds one repair buffer, ``place20994``, whose output drives nothing. The other drivers
  without a load are the tree's dummy loads and the 28 unread AXI inputs that sign-off's structure check lists.

The first tries of the script failed on the tree's dummy loads and on those unread inputs, whose nets have nothing
to annotate; the check now counts them apart. ``make check-handoff-faults`` shows it failing on a Liberty with the
wrong pins (951 LEF pins missing) and on an SDC without its clock (5,083 unconstrained endpoints).

Top rebuilt with four flow changes
----------------------------------

The flow changes, all in the top's stages; RTL of commit 79ae027, partition of runs/route-fcc_bank-3.rst:

- ``flow/fcc/floorplan.tcl``: a placement region ``tile`` (60 x 16 um, just west of the western relay, where the
  placer had put the tile controller) for ``u_tile`` and the MBIST sequencer's cells on paths from the tile
  controller's registers back to them, less the sequencer's registers. That is the drain check (``invalidate``),
  which takes ``lookup_idle`` and ``fill_idle`` and returns within the cycle; its gates had gone with the
  sequencer to the south strip, which made the -112.1 ps path cross the partition row twice. 176 cells at the
  floorplan, of which 4 are the sequencer's (``_499_``, ``_500_``, ``_515_``, ``_785_``).
- ``flow/fcc/cts.tcl``: a clock buffer whose registers lie mostly in one placement region joins that region, at
  their centre, so that legalisation keeps it beside them (404 buffers).
- ``flow/fcc/eco.tcl``, ``eco2.tcl``: ``repair_design -slew_margin 20 -cap_margin 20``, as in the partition's ECO,
  for the 65 slew pins that sign-off found on routed wires longer than repair's estimate.
- ``flow/fcc.mk``: ``FCC_THREADS`` defaults to 10, the count of the recorded top runs, so that a plain ``make``
  rebuilds them (the count is in each stage's command).

Four tries of the rebuild followed; the first three stopped on findings.

1. Global route stopped with DPL-0036: three buffers that repair had put on the collection chain inside the new
   region could not be legalised, since a cell outside a region's group must leave it, and from the middle of
   the 60 um region that is further than the legaliser searches (27 um). Fix: ``join_placement_regions``
   (``flow/fcc/util.tcl``), the placement stage's step by which a cell inside a region joins it, now runs
   before every legalisation of the top's stages.
2. Global route completed (4,413 s), and the tile controller's paths left the stage's worst list, but the first
   route left 861 edges over capacity, every one on three nets of the drain check (``u_mbist/net20984``,
   ``u_mbist/net20961``, ``u_mbist/_232_``) straight across partition 2 on M3, where the partition leaves no
   track, the fault that ``move_crossing_buffers`` had been written for (runs/route-fcc-4.rst). Its buffers of
   two of them had joined the tile region at placement, so legalisation took them back from the channel's
   column; the third net had no buffer. The stage's own report (SS, its session's constraints): setup -88.7 ps
   (``u_bank0/req_bank[118]``, from the western relay) and -79.6 ps (port 31's response), hold +4.9 ps; area
   135,576 um2, 60%. Detailed route was stopped at its start. Fix: a moved buffer leaves its region's group, and
   a net across the row without a buffer gets a ``BUFx4`` in the nearest channel's column beside its driver
   (``crossing_N``). On the tree's database the step moved 35 buffers and inserted 8, and a second pass found
   nothing left.

Where the IR drop comes from
----------------------------

The own IR check's worst instances after the second ECO lie at x = 392 to 408 um, y = 149 um (VDD 26.6 mV, VSS
29.1 mV at 1.25 times the lookup case), just above partition 2 and west of the western relay's region; a second
spot lies at the eastern relay (x = 700 to 800 um). Elsewhere in the north strip the drop stays under 11 mV. The
power of each of the top's cells, from the timer at TT with the check's lookup activity on the second ECO's
database and SPEF, summed over 20 x 8 um tiles (a session of its own, not a project script):

.. list-table::
   :header-rows: 1

   * - Tile (x, y in um)
     - Power
     - Density
   * - 480 to 500, 152 to 160 (the western relay's east edge)
     - 3.00 mW
     - 18.8 W/mm2
   * - 400 to 420, 144 to 152 (the worst drop)
     - 2.32 mW
     - 14.5 W/mm2
   * - 380 to 400, 144 to 152
     - 1.89 mW
     - 11.8 W/mm2
   * - the top's cells as a whole, 106.3 mW over 97,824 um2
     -
     - 1.1 W/mm2

In the window of the worst drop (x = 340 to 420 um, y = 146 to 156 um), the western relay's inverters (``INVx4``,
0.39 mW) and registers (0.25 mW) take the largest shares, followed by the repair buffers of the broadcast, about
0.02 mW each. The drop follows the power density around the relays, up to 17 times the top's mean, rather than a
weak spot in the grid; this was read, not tested by a changed grid. Spreading the relay regions along the row, or adding M5 and M6 straps over the north strip's
lower third, are the next steps; both need the top rebuilt from its grid, and neither has been run.
3. The first route again left 215 edges over capacity over partition 2. A session of the stage's first steps on
   the tree's database showed four nets across partition 2 (``u_mbist/net20984``, ``u_mbist/net20961``,
   ``net21559``, ``u_fill/u_map/net21504``), each driven by a buffer that had joined the tile region at placement.
   An earlier step of the flow had moved those buffers to the south strip, where their nets stay on one side of the
   row, but they were still members of the region's group, so legalisation put them back inside the region. Read from a session of the stage's first
   steps on the tree's database; the run was stopped in its repair. Fix: ``join_placement_regions`` also takes a
   cell out of its group when a step of the flow has moved it out of the region, so that membership follows the
   location. The same session with the fix then found no net across a partition further than 5 um from its edge.
4. Global route completed. The first route again left 215 edges over capacity, on ``net21608``: the state decode
   of the MBIST sequencer in the south strip feeds both the drain check's gates in the tile region and a gate in
   the south strip, and ``move_crossing_buffers`` moved only one of its north-side cells into the channel. The
   stage's own report (SS) then read setup -115.6 ps, a new worst path that crosses the row twice the other way:
   ``u_mbist/state[2]`` (south) through the drain check's gates (north) to ``u_fill/in_tile`` (south), since
   ``invalidate`` also clears the fill path. -100.7 ps at ``u_bank7/read_half``, -81.0 ps at port 31's response,
   hold -6.4 ps at ``u_mbist/fail_flags[59]/SI``; no ``u_tile`` endpoint among the worst. Area 135,591 um2.

The drain check joins the tile controller in the north strip and the sequencer and fill path in the south strip
within one cycle, so no placement of its gates keeps every path on one side of the row. The tile region only moved
the double crossing from ``u_tile`` to ``u_fill`` (-112.1 ps at sign-off before, -115.6 ps at global route now), so
it was taken out of the floorplan again; the fix is a register on the drain check in the RTL, with this record as
its reason, which has not been made. A change to ``move_crossing_buffers`` that buffers a net with several cells on
the crossing side was tried in a session of its own on the tree's database, and the router stopped there with
GRT-0183 (heap underflow in 3D maze routing on ``net24310``); it was not kept.

What stays in the flow, and has run only to global route: the clock buffers that join their registers' regions,
``join_placement_regions`` before every legalisation, the buffer moved by ``move_crossing_buffers`` leaving its
group, the ECO rounds' slew margin (not yet run) and the default of ten threads. The tree's clock skew came out at
57.7 ps SS and 58.7 ps FF on placement parasitics (67.1 and 66.9 ps in runs/route-fcc-4.rst). Detailed
route, the ECO rounds, GDS and sign-off have not run on any of these changes; the figures of record are still those
of the second ECO above.
