The top with the repairs: an ECO round without the resistance-aware layer assignment, and a whole sign-off
==========================================================================================================

This record continues runs/route-fcc-14.rst. Its build folder was kept: at commit 3ae0310 every stage's stamp of
the top through the final stage with no ECO round matched (``make final-fcc FCC_ECO_ROUNDS=0`` with a stage check
that reports each stage and runs none), and so did the partition's, which is the one signed off in
runs/route-fcc-12.rst.

ECO round 1
-----------

``make eco-fcc FCC_THREADS=10 NUM_CORES=8`` at commit 3ae0310: extraction of the routed database, then the round of
``flow/fcc/eco.tcl``, whose global routes leave out the resistance-aware layer assignment since commit 4189c97, and
its detailed route at 14 threads. The stage took 2 hours 57 minutes, 2 hours 39 minutes of it in detailed route.

From the log (``logs/5_3_eco.log``):

- 273 endpoints violate on the routed database's extracted parasitics;
- clock branches against the latest branch, 849.4 ps: 38 pads added, none removed;
- slew and capacitance: 11 cells resized, 43 buffers; setup: 85 cells resized; hold: 97 and then 5 buffers; 5
  unloaded buffers removed; 26 cells moved off the partition row; 563 nets routed again;
- the detailed route's counts after each of its 11 passes:

::

  4034 1226 1076 624 501 403 340 288 244 207 174

The 174 markers left (``reports/5_3_eco_drc.rpt``): 105 ``Rect Only``, 38 metal spacing, 13 shorts and one cut
short, 12 end-of-line keep-out, 3 end-of-line spacing, 2 cut spacing. The routed database had 417, with one short.

On the round's own extraction (``reports/5_3_eco_before.rpt`` and ``5_3_eco_after.rpt``, SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database
     - After the round
   * - worst setup
     - -90.0 ps (``u_bank7/mbist_addr[7]``)
     - -297.6 ps (``lk_tile_lost``)
   * - next setup paths
     - -86.3 ps ``lk_tile_lost``
     - -246.9 ps ``u_tile/fill_error_held``, -224.2 ps ``u_tile/fill_fault_seen``, -51.6 ps ``u_bank7/read_half``;
       axi_clk -235.5 ps ``u_regs/s_axi_rdata[7]`` (from ``u_tile/tile_lost``)
   * - TNS, test_mode 0 / 1
     - -2,213.7 / -2,287.3 ps (the final stage, which extracts after fill, reads -3,214.7 ps for test_mode 0)
     - -1,656.3 / -1,740.0 ps
   * - worst hold
     - -12.8 ps (``u_window/count[7]``)
     - -27.9 ps (output ``lk_resp_tag[166]``)

The round cut TNS by a quarter and the markers by three fifths, but lost 208 ps of worst setup and 15 ps of hold,
and left 14 shorts where the route had one. On the worst path, ``u_tile/tile_lost`` to the output ``lk_tile_lost``,
the round's slew repair put two BUFx2 in the chain: ``wire41332`` at (135.7, 20.5) um in the south strip drives a
45.4 fF net to ``wire41331`` at (84.5, 148.2) um, 179 um away by Manhattan distance, with a slew of 214.9 ps at
its end, and ``wire41331`` then takes 304.4 ps. Only the nets of the round were routed again, on global routes
without the resistance-aware layer assignment; this is the reading of trial E (runs/route-fcc-14.rst) seen in an
ECO round: a net that repair makes, routed on the lower layers with no regard to resistance, costs hundreds of
picoseconds. The round's slack on its own estimate before detailed route was met (setup repair ends with no
violating endpoint), so the estimate that the round repairs against does not see it.

So the round is worse than the database it started from, and it was not streamed: the final stage ran again with no
ECO round (``make final-fcc FCC_ECO_ROUNDS=0``, 7 minutes), and its figures are those of runs/route-fcc-14.rst to
the last digit (setup -90.0 ps, hold -12.8 ps, TNS -3,214.7 ps). The round's database stays in ``build/`` as
``5_3_eco.odb``.

Own checks on the final netlists
--------------------------------

``make checks CHECK_THREADS=4 NUM_CORES=4`` on the final database of the top above (no ECO round) and the
partition's signed-off one, with their netlists and SPEF, run beside sign-off:

::

  CHECK flat_timing FAIL setup WNS -127.6 ps TNS -3114.0 ps (func, slow), negative in 3 of 8 sessions; hold WNS
    -12.8 ps TNS -544.1 ps (func, fast), negative in 8 of 8 sessions
  CHECK core_skew FAIL spread 113.8 ps (func, slow; limit 100 ps)
  CHECK slvt_share PASS design 22.6% (52166 of 231312), fcc 19.2% (9742 of 50816), fcc_bank 23.5% (5303 of 22562)
    (limit 28%)
  CHECK hold_buffer_area PASS fcc 4.17% (3146 buffers, 321.1 of 7701.4 um2), fcc_bank 4.68% (1726 buffers, 125.8
    of 2690.9 um2) (limit under 10%)
  CHECK utilisation_channels PASS starting utilisation 53.03%, now 55.73%, channels 9.94 um (limit 12 um)
  CHECK ir_drop PASS VDD 2.14% (lookup, top 1.85%, partition 0.29%), VSS 1.93% (lookup, top 1.57%, partition
    0.36%) (limit 3%, shares 2.5% top and 0.5% partition)

Flat setup misses in func, capture and mbist at SS on the MBIST address bus into partition 7
(``u_mbist/mbist_addr[7]`` to ``u_bank7/u_mbist/address[7]``, -127.6 ps; -90.0 ps at the partition's pin in the
top's own timing), and by 0.4 ps at ``u_regs/s_axi_rdata[7]``. Flat hold misses at FF in every mode at the window
counter (``u_window/count[7]``, -12.8 ps, as in the top's own timing) and at the port stages' ``input_tag``
registers (-11.3 ps). Core skew over both levels' registers is 113.8 ps against 100 (96.3 ps on the rebuild of
runs/route-fcc-9.rst), with no ECO round to balance the branches on the routed parasitics. The IR figures are those
of runs/route-fcc-14.rst to the digit, on the same databases.

Netlist simulations
-------------------

``make fourstate scan-shift mbist-netlist SIM_NETLISTS="build/sim/fcc/6_final.v build/sim/fcc_bank/6_final.v"``,
the netlists written from the same two final databases:

::

  FOURSTATE PASS: every control output known in all 2220 cycles after the resets
  SCAN TRACE: 17351 scan flops, chains of 343 to 350 flops
  SCAN PASS: 50 chains of 343 to 350 flops, at least 128 bits each through scan_out
  MBIST cycles: run 5139, start to status read 9091
  MBIST PASS: all 64 macros
  MBIST fault planted in partition 5 macro 6
  MBIST cycles: run 5139, start to status read 9091
  MBIST FAIL: partition 5 macro 6

Each fault case failed as it should (the AXI reset left open: ``fill_ready`` unknown at cycle 12 after the resets,
and six more outputs; a missing lockup latch; the scan enable left open: ``scan_out`` unknown from bit 0 of the
chains). The MBIST run takes 5,139 cycles from the Update-DR fall to ``fill_ready``, within the interface's bound of
5,145, and 20 fewer than on the netlists of runs/route-fcc-9.rst (5,159), whose TAP loaded the start level half a
``tck`` period later.

Sign-off of the final database
------------------------------

``signoff run signoff/fcc.toml -D top=build/fcc -D bank=build/fcc_bank -D bank_signoff=build/signoff-bank-full -j 10
--record --out build/signoff-top-full15``: every check, drc and mutants included, on the final database with no ECO
round and the partition's signed-off one, started as the final stage ended (about 103 minutes in all; drc 5,841 s). The
partition's sign-off of record is its SIGNOFF PASS of runs/route-fcc-12.rst, on the same partition databases.

::

  SIGNOFF FAIL fcc (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

  PASS  lock, size, structure, design, placement, equiv, bench (15 of 15), crossings, grid, coverage, gatesim (20 of
        20), macros, rtl, power, parasitics, corners, mutants (2 of 2), exceptions, constrained, sdc, ir, levels,
        goals (5 of 5)
  N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults (none listed), record (24 figures written to
        runs/signoff.csv, not compared)
  FAIL  slack        54 of 72 items: setup -90.0 ps at u_bank7/mbist_addr[7] in func, capture and mbist (65 and 71
                     endpoints); output setup -87.1 ps at lk_tile_lost; hold -12.8 ps at FF (u_window/count[7], 90
                     to 99 endpoints), -9.8 ps at SS and -11.7 ps at TT (fill_first to u_fill/beat_valid)
  FAIL  lvs          6 of 7 items: 1 short, VSS to net24896
  FAIL  drc          3 of 10 items, 468 of the die's 2,340 windows: M4.W.3 61, M5.W.3 16, M6.W.3 8, M7.W.3 10 ('width
                     may not be an even integer multiple of its minimum width'); M4.AUX.3 18, M5.AUX.3 70, M6.AUX.3 4
                     ('may not bend'); 635,449 markers in 21 rules that stock blocks break too, not judged
  FAIL  routing      4 of 6 items: the short above, and one tile's router killed (exit -9) while its sampled tiles
                     ran; run again alone below: 417 markers
  OPEN  clocks       29 of 38 items: port skew 55.2 ps at SS, 61.9 ps at TT, 62.7 ps at FF at scan_exit_45
                     (pending row)
  OPEN  electrical   13 of 25 items: 30 slew pins over 320 ps at SS, worst 932.0 ps at wire41185/A (pending row)

All 187 drc markers lie at y = 15.5 to 23.4 um, along the clock trunk in the south strip. They are the tree stage's
double-width rule for the trunk (commit e24d0b6): the kit's rules allow no wire whose width is an even multiple of the
minimum and no bend, and the detailed route's 408 ``Rect Only`` markers on the trunk's nets
(runs/route-fcc-14.rst) are the second of these. The markers' nets were not traced. The tree stage now builds the
trunk at double spacing alone (commit afc4829); no top has been routed with it. ``signoff help closing`` says
that double width and spacing routed clean on all three kits; on this design the kit's deck rejects the width.

The routing check's tile ``tile13-2`` was killed by the kernel for lack of memory (``Out of memory: Killed process
... (openroad.bin) ... anon-rss:10664984kB``) at about 07:45, while the netlist simulations' Verilator build ran beside
the sign-off: memory taken by this session's other runs, not a result of the design. The check then ran again alone
(``signoff run ... -j 2 --only routing --out build/signoff-top-routing15``, 4,694 s), with every tile complete:

::

  FAIL  routing      4 of 16 items passed
        rules/Rect_Only: M2 99, M3 12, M4 57, M5 234, M6 6 (the trunk's and its pads' nets, axi_* and clock_*)
        rules/Metal_Spacing: M2 1, M3 3, M4 2, M6 1; rules/Lef58EolKeepOut/M2 1; rules/Short/M3 1
        shorts: 1 shorts: VSS to net24896 on M3 at 850.948 152.010 um
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

These are the detailed route's own 417 markers (runs/route-fcc-14.rst), type for type.

Sign-off's slack is setup -90.0 ps, where the rebuild of runs/route-fcc-9.rst read -123.1 ps after two ECO rounds,
with no ECO round here; output setup -87.1 ps against -149.9 ps; hold -12.8 ps against -7.9 ps; port skew 55.2 ps
against 64.4 ps; clock slew passes (155.1 ps there); slew 30 pins against 2. The bench, gatesim, mutants and
coverage ran on the RTL of the repairs (commit a4ef882), and ir passes with the bumps at the 50 um pitch.

``runs/signoff.csv`` holds the figures of this run (``--record``), in place of those of runs/route-fcc-7.rst:
setup -90.0 ps, hold -12.8 ps, cell area 7,701.45 um2, power 312.9 mW, 27,965 synthesised cells, wire length
1.86e6 um, MBIST 5,144 cycles in the RTL bench.

Hand-off views read back
------------------------

``make handoff check-handoff check-handoff-faults`` on the same two final databases (run beside the sign-off's last
checks, 2 threads):

::

  CHECK handoff_fcc_views PASS slow: 1793 signal pins agree between fcc.lef and fcc_slow.lib, each related to pg_pin
    VDD and VSS (and fast, typical)
  CHECK handoff_fcc_netlist PASS func: linked, every net with loads annotated (162 drivers reach nothing), every
    endpoint constrained; setup -90.0 ps, hold -9.8 ps at SS (and capture, mbist; shift setup 328.6 ps)
  CHECK handoff_fcc_bank_views PASS slow: 952 signal pins agree between fcc_bank.lef and fcc_bank_slow.lib, each
    related to pg_pin VDD and VSS (and fast, typical)
  CHECK handoff_fcc_bank_netlist PASS func: ... setup 5.0 ps, hold 31.3 ps at SS (and capture, mbist, shift)
  0 of 14 read-back sessions failed

All 7 faulty views were rejected. The top's netlist with its SPEF and each mode's SDC reads setup -90.0 ps at SS,
as sign-off does. The check lists 162 drivers of the top that reach nothing (buffers such as ``place20698`` among
them) and passes; they were not looked into.

Not done, and what comes next
-----------------------------

- No ECO round has been streamed on the top with the repairs. The round without the resistance-aware layer
  assignment lost setup (above); with it, the rounds of runs/route-fcc-10.rst left 2,279 and 2,227 markers. An ECO
  round that keeps the flag for the repaired nets' global route, and repairs slew with stronger buffers than the
  BUFx2 that made this round's worst wire, is untried.
- The tree stage's trunk at double spacing alone (commit afc4829) needs the top routed again from the tree stage:
  about 5 hours of detailed route at 14 threads on this floorplan, more than is left of a session once the tree and
  global route have run.
- The short at the eastern relay's east end and the 30 slew pins wait for that route or for an ECO round.
