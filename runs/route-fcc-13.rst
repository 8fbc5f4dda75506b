The top with the repairs routed: trial C's floorplan, detailed route, and sign-off of the routed database
=========================================================================================================

This record continues runs/route-fcc-12.rst. The partition is the one signed off there (its build folder was kept).
The top's floorplan is that of trial C (``fill_skew`` in the beat checks' region by the fill pins), taken into the
flow by commit a8031f7, whose build of runs/route-fcc-12.rst was reused through global route: every stage's stamp
matched the flow at that commit (``make grt-fcc`` with the stage check reporting every stage up to date). The top's
RTL is that of commit a4ef882 with the repairs; its stages after placement ran at ten threads.

Global route of that database (runs/route-fcc-12.rst, trial C): setup -97.2 ps (test_mode 0) and -115.5 ps
(test_mode 1) at ``u_tile/fill_skew[2]`` from the register file, TNS -245.7 and -306.4 ps, hold -0.5 ps, four edges
over by one track. That misses the rule for detailed routing (no overflow, timing nearly met). It was routed anyway,
since issue 25 asks for a routed top with the repairs and its sign-off, and a detailed route of about three hours
was the one that could end within the session; the miss is not closed here, and issue 15 stays open.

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

DETAILED_ROUTE

Final database and sign-off
---------------------------

FINAL_AND_SIGNOFF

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

Not done, and what comes next
-----------------------------

NEXT
