The top with the repairs in detailed route, and the floorplan with fill_skew between its loads
==============================================================================================

This record continues runs/route-fcc-12.rst. The partition is the one signed off there (its build folder was kept).
The top's floorplan is that of trial C (``fill_skew`` in the beat checks' region by the fill pins), taken into the
flow by commit a8031f7, whose build of runs/route-fcc-12.rst was reused through global route: every stage's stamp
matched the flow at that commit (``make grt-fcc`` with the stage check reporting every stage up to date). The top's
RTL is that of commit a4ef882 with the repairs; its stages after placement ran at ten threads.

Global route of that database (runs/route-fcc-12.rst, trial C): setup -97.2 ps (test_mode 0) and -115.5 ps
(test_mode 1) at ``u_tile/fill_skew[2]`` from the register file, TNS -245.7 and -306.4 ps, hold -0.5 ps, four edges
over by one track. That misses the rule for detailed routing (no overflow, timing nearly met). It was routed anyway,
since issue 25 asks for a routed top with the repairs and its sign-off, and a detailed route of about three hours
(runs/route-fcc-10.rst) could have ended within the session, leaving time for the final stage and sign-off; the miss
would not have been closed, and issue 15 stays open.

Floorplan check of the new region
---------------------------------

The floorplan now stops (``FLW-0208``) unless ``fill_skew`` is ten registers in the netlist, as it stops
(``FLW-0207``) unless each of the tile controller's copies stands beside its original. ``make check-flow-faults``
runs the floorplan in a scratch folder on two faulty netlists from ``tests/cases/`` (one ``fill_skew`` bit under
another name, and the ``tile_lost`` copy renamed away) and passes only if each stops with its message:

::

  rejected as expected: [ERROR FLW-0208] the tile controller's fill_skew is not ten registers in the netlist
  rejected as expected: [ERROR FLW-0207] the tile controller's tile_lost and its copy are not two registers in the netlist

Detailed route
--------------

``make final-fcc FCC_THREADS=10`` from that database (detailed route at ten threads, 20 passes at most), started
at the session's first minutes; the final stage was to stream the routed database itself (``FCC_ECO_ROUNDS=0``,
commit 67742f6) with no time left for an ECO round, and sign-off to follow. The router's counts at the end of each
pass (``Completing 100%``):

::

  33636 12224 10116 3004 1760 1390 1206 901 775 654 462 430 382 364

By the run's elapsed-time lines and the clock, the first two passes took about 60 and 72 minutes, the third and
fourth 30 and 25, and each later one 8 to 16, most of them about 12; the first four alone took about three hours,
where the whole route of runs/route-fcc-10.rst took 181 minutes for 21 passes on the machine of that session. The router
was held to ten cores of its own from its second pass on, and the trials, checks and CI dry runs beside it to the
other five. After 5 hours 22 minutes, 14 passes done and the fifteenth under way with 364 markers, the session
stopped it so that its work could land. The counts fall faster than in runs/route-fcc-10.rst (2,782 and 1,465 after
its fifth and ninth passes, 1,390 and 654 here), but the six passes left would have taken more than an hour, and the
final stage and sign-off about one more, past the time by which the session's work had to land. So this build has no routed database, no final database and no
sign-off of the top, and issue 25 stays open.

The detailed route and ECO stages now take 14 threads of their own (``FCC_ROUTE_THREADS``, commit e887b0e), which
no run has tried yet; the count is in the stages' commands, so a route at 14 threads does not reuse this one.

Function checks of the top
--------------------------

``signoff run signoff/fcc.toml --only lock,design,bench,coverage,mutants,size -j 1`` on the RTL of this build
(commit a8031f7; the RTL is that of a4ef882), into a folder of its own, 42 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  design       14 of 14 items passed, 25 s
  PASS  coverage     3 of 3 items passed, 950 s
  PASS  bench        15 of 15 items passed, 978 s
  PASS  mutants      2 of 2 items passed, 2518 s
          note: survivor 100 (control): rtl/fcc_mbist.sv:144: u_mbist.element[1] inverted in 'MARCH: begin'
  SIGNOFF PARTIAL fcc (not signed off): 6 passed

The bench's figures: 20.16 lookups a cycle, latency 9 cycles, MBIST run 5,144 cycles, hot-bank worst wait 706
cycles, four-port worst wait 979 cycles; synthesised cells 27,965.

Trial D: ``fill_skew`` between the register file and the word map
------------------------------------------------------------------

Trial C's worst path is the register file's one-period path into ``fill_skew`` (the register file in the west
block, ``fill_skew`` by the fill pins at mid-die), and the build of runs/route-fcc-12.rst had its worst path on the
other side, from ``fill_skew`` in the north strip into the word map. Trial D gives ``fill_skew`` a region of its own
in the south strip's lower third at x = 300 to 380 um, between the two. It ran in a worktree of its own from the same
netlist and partition views, beside the detailed route, first at four threads in every stage, then again at the
flow's counts (placement at eight threads, the later stages at ten, on five cores of its own). Both gave the same
figures, given here from the second (global route 3,283 s):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Trial C (this build)
     - Trial D
   * - worst setup, test_mode 0
     - -97.2 ps (``u_tile/fill_skew[2]``)
     - -47.7 ps (``lk_tile_lost``)
   * - worst setup, test_mode 1
     - -115.5 ps
     - -47.7 ps (``lk_tile_lost``; then ``u_regs/s_axi_rdata[6]`` from ``s_axi_araddr[4]``, -46.3 ps)
   * - next paths, test_mode 0
     - -75.4 ps (``u_bank7/read_half``), -42.6 ps (``fill_error_held``)
     - -34.2 ps (``u_tile/fill_error_held`` from ``fill_valid``), -9.1 ps (``fill_fault_seen``); ``fill_skew[9]``
       +2.3 ps
   * - TNS, test_mode 0 / 1
     - -245.7 / -306.4 ps
     - -90.9 / -425.3 ps
   * - worst hold
     - -0.5 ps
     - -0.7 ps
   * - congested edges
     - 4
     - 5, each over by one: two at x = 850 um (the eastern relay's east end), two at x = 359 um (the western
       relay's west end), one in the south strip at x = 103 um

Both of ``fill_skew``'s paths now pass, and ``u_bank7/read_half`` is off the list. The worst path, read on the
trial's database with global-route parasitics, runs from ``u_tile/tile_lost``, which the placer put in the south
strip (x = 298 um, y = 14 um), to the ``lk_tile_lost`` pin on the north edge: a BUFx3 drives 46 fF with a 153 ps
edge, and the net reaches the next buffer with a 259 ps edge. ``fill_error_held`` (at x = 65 um, y = 156 um, by the
register file) takes ``fill_valid`` from the fill pins at mid-die. Trial D is the best floorplan so far at global
route and comes within 50 ps; it has not been routed. It is in the flow from commit 23a1e3c, whose floorplan
database is byte for byte the trial's, so the trial's stages through global route carry that commit's stamps.

Its placement (``make place-report-fcc``, doc/images/fcc_placed_fill_skew.png drawn by flow/fcc/place_picture.tcl)
reads setup -54.9 ps in func, capture and mbist at ``u_tile/fill_error_held`` (-30.0 ps at ``fill_fault_seen``), TNS
-84.9 ps, and +394.4 ps in shift, with ideal clocks; the build of runs/route-fcc-12.rst read -79.6 ps and TNS -134.7
ps there. The own IR check on this placement with the partition's final database and SPEF (``make check-ir``, the
bumps at the 50 um pitch):

::

  CHECK ir_drop PASS VDD 2.09% (lookup, top 1.80%, partition 0.29%), VSS 1.90% (lookup, top 1.54%, partition
  0.36%) (limit 3%, shares 2.5% top and 0.5% partition)

the figures of runs/route-fcc-12.rst's placement.

Not done, and what comes next
-----------------------------

- A routed top with the repairs, its final database and GDS, its sign-off and sign-off's ``ir`` with the bumps at
  the 50 um pitch: issue 25 needs them. The build of trial D at the flow's thread counts, through global route, is
  the one to route next (``make final-fcc``: detailed route and the ECO rounds at 14 threads).
- Trial D's remaining paths at global route: ``lk_tile_lost`` from ``u_tile/tile_lost`` in the south strip (-47.7
  ps, a BUFx3 on a long wire), the AXI status read in test_mode 1 (-46.3 ps), ``fill_error_held`` from
  ``fill_valid`` (-34.2 ps); five edges over by one at the relays' ends and one in the south strip.
- The ECO rounds without the resistance-aware layer assignment (commit 4189c97) have not run.
