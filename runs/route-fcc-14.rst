The top with the repairs, detailed route at 14 threads, and the resistance-aware layer assignment at global route
================================================================================================================

This record continues runs/route-fcc-13.rst. The partition is the one signed off in runs/route-fcc-12.rst (its
build folder was kept). The top is trial D's floorplan (``fill_skew`` in a region of its own between the register
file and the word map), in the flow from commit 23a1e3c; its build through global route from that session was kept,
and at commit 79ac673 every stage's stamp through global route matched (``make grt-fcc`` with a stage check that
reports each stage and runs none). Its global route: setup -47.7 ps (``lk_tile_lost``), TNS -90.9 ps, hold -0.7 ps,
five edges over by one (runs/route-fcc-13.rst). That misses the rule for detailed routing by about 30 ps; the route
was started anyway in the session's first minutes, since issue 25 needs a routed top with the repairs.

Detailed route
--------------

``make route-fcc FCC_THREADS=10 NUM_CORES=8`` at commit 79ac673: the detailed route at 14 threads
(``FCC_ROUTE_THREADS``, commit e887b0e), held to cores 0 to 13, with one trial on the fifteenth core beside it.
The router's counts at the end of each pass (``Completing 100%``):

::

  35474 13326 11050 3256 1950 1579 1365 1087 939 820 637 457 396 381 370 334 324 557 447 417 417

The stage took 18,186 s (5 hours 3 minutes). By the router's elapsed-time line at the end of each pass, the passes
took 44.5, 48.4, 25.4, 24.0, 15.1 and 11.1 minutes, then 6 to 14 each; at ten threads the route of
runs/route-fcc-13.rst took 59.3, 68.3, 33.4, 24.5, 16.3 and 15.3 minutes for its first six. The first two passes
gain about a quarter from the four threads more, the later ones little. No antenna violation (the kit's LEF has no
antenna rules).

The 417 markers left (``reports/5_2_route_drc.rpt``, counted by type, layer and net with a scratch script):

- 408 are ``Rect Only`` (the kit's M2 to M7 carry ``LEF58_RECTONLY``), each on a net of the clock structure: 321
  on the trunk's root, trunk, node and wire nets (``clock_*`` and ``axi_*``), which the tree stage puts on double
  width and spacing, and 87 on the nets of the balance pads (``clock_pad_*``, ``axi_pad_*``,
  ``eco_clock_pad_*``); 234 on M5, 99 on M2, 57 on M4, 12 on M3, 6 on M6. All 408 lie in the south strip (y under
  40 um), where the trunk runs. The likely cause, not proven: where a double-width wire meets a via or a pin of
  single width, the union of their shapes is not a rectangle.
- 7 metal spacing markers (4 of them on trunk nets), 1 end-of-line keep-out (trunk) and 1 short, on M3 between
  ``VSS`` and a signal at x = 851 um, y = 152 um, the eastern relay's east end.

So the double width of the trunk's rule (commit e24d0b6) is what this route could not clear; the double spacing,
which the rule was for (coupling on the western tree nets, runs/route-fcc-11.rst), does not make such shapes.

Final stage
-----------

No time was left for an ECO round, so ``make final-fcc FCC_ECO_ROUNDS=0 FCC_THREADS=10 NUM_CORES=8`` streamed the
routed database itself (commit 67742f6): fill, extraction, the modes' timing and the GDS in 417 s. On the
extracted parasitics (``reports/6_final_timing.rpt``, SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - test_mode 0
     - test_mode 1
   * - worst setup
     - -90.0 ps, ``u_mbist/mbist_addr[7]`` to ``u_bank7/mbist_addr[7]``
     - -90.0 ps (the same path)
   * - next setup paths
     - -86.3 ps ``lk_tile_lost`` (from ``u_tile/tile_lost``), -75.7 ps ``u_bank7/mbist_check``; axi_clk: -86.5 ps
       ``u_regs/s_axi_rdata[6]`` from ``s_axi_araddr[4]``
     -
   * - TNS
     - -3,214.7 ps
     - -2,287.3 ps
   * - worst hold
     - -12.8 ps, ``u_window/count[6]`` to ``u_window/count[7]``; -11.0 ps at the port stages' ``input_tag``
       registers; -0.3 ps at ``u_regs/s_axi_rdata[0]``
     - -12.8 ps

The final database has 50,816 cells and 7,701.4 um2 of cell area (19.2% SLVT, hold buffers 4.2% of the cell area);
design area 136,844 um2 (61%). The MBIST address bus to partition 7 runs through five BUFx5 and BUFx6f
pairs and a BUFx3 (820.7 ps from the register's clock pin to the partition's pin), with a launch clock of 831.0 ps
against 525.1 ps at the partition's clock pin: the single driver along the row that the README lists as a
weakness. The window counter's hold miss is a skew of 108.8 ps at FF between two registers of one counter (launch
483.6 ps, capture 592.4 ps), which the tree's balance on global-route parasitics did not keep once routed. These are what an ECO round repairs (setup, hold and slew on the
extracted parasitics); none ran on this database.

Sign-off of the final database
------------------------------

``signoff run signoff/fcc.toml -D top=build/fcc -D bank=build/fcc_bank -D bank_signoff=build/signoff-bank-full -j
10 --only`` every check but drc and mutants (the mutants ran on the same RTL in runs/route-fcc-13.rst), into a folder
of its own, started as soon as the final stage ended. The checks that ended before the session's work had to land,
in the order they ended:

::

  PASS  lock, size, design, structure, placement, crossings, equiv, bench (15 of 15), grid, coverage, macros,
        gatesim (20 of 20), rtl, power, parasitics, corners, ir, exceptions, constrained, sdc
  N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
  OPEN  electrical   13 of 25 items passed: 30 slew pins over 320 ps at SS (worst 932 ps at wire41185/A, 777.1
                     ps at wire41197/A), against the pending row's 2
  FAIL  slack        54 of 72 items passed: output setup -87.1 ps at lk_tile_lost (from u_tile/tile_lost) in func,
                     capture and mbist; hold -12.8 ps at FF (u_window/count[6] to count[7], 90 endpoints in func)
                     and -9.8 ps at SS (fill_first to u_fill/beat_valid, 7 endpoints); six more failing items,
                     listed only in the report, which the run had not written when the work landed
  FAIL  lvs          6 of 7 items passed: 1 short, VSS to net24896 (the route's one short marker, at the eastern
                     relay's east end)

  OPEN  clocks       29 of 38 items passed: port skew 55.2 ps at SS, 61.9 ps at TT, 62.7 ps at FF at
                     scan_exit_45 (at most 50; 41 to 50 port registers over, the exit latches), under the pending
                     row; clock slew passes

routing (sampled tiles), levels, goals, faults and record had not ended when the session's work had to land, and
the run was left to the session's end; so this run has no verdict, and report.json was not read. Against the
rebuild of runs/route-fcc-9.rst, port skew fell from 64.4 to 55.2 ps at SS and clock slew (155.1 ps there) no
longer fails: the first routed figures of the tree stage's double-width trunk and inverter-pair pads
(runs/route-fcc-11.rst). Slew got worse (30 pins against 2), as did hold (-12.8 against -7.9 ps), with no ECO
round to repair them.

Sign-off's ``ir`` passes with the bumps at the 50 um pitch (720 VDD and 950 VSS points of ``power.sources``), and
the project's own IR check on the final databases of both levels (``make check-ir`` with the routed top's SPEF and
the partition's):

::

  lookup VDD 1.85% + 0.29% = 2.14%
  lookup VSS 1.57% + 0.36% = 1.93%
  mbist VDD 1.06% + 0.19% = 1.25%
  mbist VSS 0.92% + 0.26% = 1.18%
  shift VDD 0.18% + 0.04% = 0.22%
  shift VSS 0.16% + 0.04% = 0.19%
  capture VDD 1.30% + 0.37% = 1.67%
  capture VSS 1.08% + 0.38% = 1.47%
  heaviest load: lookup, 342.7 mW before the factor 1.25
  CHECK ir_drop PASS VDD 2.14% (lookup, top 1.85%, partition 0.29%), VSS 1.93% (lookup, top 1.57%, partition
  0.36%) (limit 3%, shares 2.5% top and 0.5% partition)

Trial E: the resistance-aware layer assignment on the first global route only
-----------------------------------------------------------------------------

The detailed routes of the builds whose every incremental global route is resistance-aware (commit 5d9240b) took
181 minutes (runs/route-fcc-10.rst) and, here, 5 hours 3 minutes at 14 threads, against 98 minutes for the rebuild of
runs/route-fcc-9.rst, whose incremental routes were not. Trial E asks what the flag on the incremental routes is
worth at global route on this floorplan. In a worktree of its own, from this build's tree database (its stamps
matched), the flag was taken off every incremental route of the global route stage (``flow/fcc/global_route.tcl``
and ``eco_route_changes`` in ``flow/fcc/eco_route.tcl``) and kept on the first route; the stage ran on one core of
its own beside the detailed route (5,671 s; pin access alone 39 minutes). Not committed.

.. list-table::
   :header-rows: 1

   * - Figure (SS, global route)
     - This build (flag on every route)
     - Trial E (flag on the first route only)
   * - worst setup, test_mode 0
     - -47.7 ps (``lk_tile_lost``)
     - -430.7 ps (``u_tile/fill_error_held`` from ``fill_valid``)
   * - next paths
     - -34.2 ps (``fill_error_held``), -9.1 ps (``fill_fault_seen``)
     - -403.8 ps (``fill_fault_seen``), -58.0 ps (``lk_tile_lost``), -27.2 ps (``u_bank3/read_half``)
   * - TNS, test_mode 0 / 1
     - -90.9 / -425.3 ps
     - -932.2 / -1,728.5 ps
   * - worst hold
     - -0.7 ps
     - -11.1 ps (``g_relay[0].u_relay/out_bank[133]``, a scan hop)
   * - congested edges
     - 5, each over by one
     - 4, each over by one, at both relays' outer ends

On trial E's worst path a BUFx10 drives 66 fF and the wire to the next buffer takes 540.2 ps: a net that repair
made, routed again with no regard to resistance. So the flag on the incremental routes is worth about 380 ps here,
and the global route stage keeps it; the detailed route's time is its cost. The same reading bears on the ECO
rounds, whose global routes now leave the flag out (commit 4189c97): the nets that a round makes or moves may come
back on the lower layers. No ECO round has run to show it.

Not done, and what comes next
-----------------------------

- No ECO round ran on this database; the routed and final databases are in ``build/`` for the next session. A round
  there repairs setup, hold and slew on extracted parasitics, and the question of trial E (the rounds' global routes
  without the resistance-aware layer assignment) is open.
- The 408 ``Rect Only`` markers on the trunk's nets, and the one short (``lvs`` fails on it): a rule of double
  spacing alone, or rerouting those nets in an ECO, is untried.
- Sign-off's routing, levels, goals, faults and record on this database, and drc; ``runs/signoff.csv`` still holds
  the figures of runs/route-fcc-7.rst.
