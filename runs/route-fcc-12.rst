Both levels rebuilt with the repairs of the tile controller, MBIST and TAP, and the bumps at a 50 um pitch
==========================================================================================================

The build folders of earlier sessions were gone, so both levels were built again from commit a4ef882: the RTL
repairs of runs/bench-repairs.rst and the bump map of the requirement (16 um pads at a 50 um pitch, ``VDD`` and
``VSS`` alternating, 96 bumps where the former 25 um lattice had 376). The partition's RTL and flow are those of
runs/route-fcc-10.rst; the top's flow is that of commit e24d0b6 (trunk on double width and spacing, inverter-pair
pads, runs/route-fcc-11.rst). Partition at eight threads, top placement at eight and its later stages at ten.

Partition
---------

``make signoff-fcc_bank NUM_CORES=8`` from an empty folder, about 100 minutes with sign-off: **SIGNOFF PASS**, 29
checks, drc included. Every figure equals runs/route-fcc-10.rst's: setup +5.0 ps, hold +9.7 ps (FF), skew 49.0 ps,
port skew 31.0 ps, IR 0.24% (1.707 mV), utilisation 55.7%, 0 DRC violations. The partition's placement and routes
repeat on a new machine.

``signoff run signoff/fcc_bank.toml --release`` on the same databases, 29 minutes at four jobs: **SIGNOFF PASS**, 29
checks passed; frozen, antenna, rebuilt, levels and faults not applicable. The release bars hold for the partition.

Top placement and IR drop
-------------------------

Synthesis 103 s; floorplan, grid, scan and placement about 20 minutes. Setup at placement (ideal clocks, SS) is
-79.6 ps in func, capture and mbist at ``u_tile/fill_error_held`` from ``fill_valid``, TNS -134.7 ps; shift passes.
The global route estimate of the placement report has no overflow.

``make check-ir`` on the placed top (placement parasitics) and the partition's final database and SPEF, with the
feed points of the new bump map (96 bumps, 48 a rail), at 1.25 times each case's power:

.. list-table::
   :header-rows: 1

   * - Case
     - Top power
     - ``VDD``: top + partition
     - ``VSS``: top + partition
   * - random lookup
     - 306.4 mW
     - 1.80% + 0.29% = 2.09%
     - 1.54% + 0.36% = 1.90%
   * - capture
     - 232.9 mW
     - 1.26% + 0.37% = 1.63%
     - 1.07% + 0.38% = 1.45%
   * - MBIST
     - 143.7 mW
     - 1.04% + 0.19% = 1.24%
     - 0.91% + 0.26% = 1.17%
   * - shift
     - 30.6 mW
     - 0.18% + 0.04% = 0.22%
     - 0.15% + 0.04% = 0.19%

``CHECK ir_drop PASS VDD 2.09% (lookup, top 1.80%, partition 0.29%), VSS 1.90% (lookup, top 1.54%, partition
0.36%) (limit 3%, shares 2.5% top and 0.5% partition)``. The same placed database with the feed points of the former
25 um lattice (the committed file of 76b0a90, run by hand with ``scripts/ir_level.tcl``) reads 0.97% and 0.95% for the
top in the lookup case and 0.59% and 0.58% in MBIST. Four times fewer feed points nearly double the top's drop and
leave it within its share, so the grid was not changed. Sign-off's ``ir`` check needs the final database and has not
run on this top.

Tree and global route
---------------------

Tree stage: 23 trunk and tree nets on the double-width rule, skew 35.0 ps SS and 53.0 ps FF, mean latency 771.0 ps.

``make grt-fcc FCC_THREADS=10``, 2,992 s. The first route (24.2 minutes) ends with no overflow. The clock balance
rounds then added 48, 10 and 13 inverter-pair pads, and every incremental route after them ended with
``GRT-0115``. The database keeps four edges over by one track each, all at the relay regions' ends in the north
strip: x = 355 to 357 um (the western relay's west end, two edges), x = 850 um (the eastern relay's east end) and
x = 655 um. Their nets are relay outputs, collection wires and port stages, as in runs/route-fcc-11.rst.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - runs/route-fcc-11.rst (RTL of 76b0a90)
     - This build
   * - worst setup, test_mode 0
     - -109.4 ps
     - -153.3 ps (``u_fill/beat_sub[11]``)
   * - TNS, test_mode 0 / 1
     - -1,606
     - -2,559.7 / -2,622.7 ps
   * - worst hold
     -
     - -4.0 ps (``g_relay[0].u_relay/out_line[192]`` scan input, left by repair)
   * - congested edges
     - 1
     - 4

The worst paths, read on ``5_1_grt.odb`` with global-route parasitics:

- ``u_tile/fill_skew[3]`` to ``u_fill/beat_sub[11]``, -153.3 ps. The register sits in the tile controller in the
  north strip (the controller's registers lie at about x = 302 um) and the word map in the beat checks' region by
  the fill pins at mid-die. The net leaves on a BUFx3 with a 498 ps slew and takes 300 ps of wire and repeaters
  before the 400 ps of the word map's logic.
- ``fill_valid`` to ``u_tile/fill_complete``, -134.0 ps, and to ``u_tile/fill_error_held``, -72.6 ps: the beat
  checks by the pins, then the wire north and west to the tile controller.

Detailed routing was not started: the database misses the rule (no overflow, setup within about 20 ps), and at 181
minutes (runs/route-fcc-10.rst) it would not end within the session. The trial that follows moves the first path's
register to its loads.

Trials: the tile controller's fill-side registers by the fill pins
------------------------------------------------------------------

Two trials in worktrees of their own, each from its own floorplan on the same netlist and partition views, to global
route at the same thread counts. Neither is in the flow.

Trial B put the tile controller's ``fill_skew``, ``fill_error_held`` and ``fill_fault_seen`` in the beat checks'
region by the fill pins (238 cells in the region). Global placement ended on a divergence warning (``GPL-0323``) at
overflow 0.21 where the build above had reverted to its iteration 311 (0.193), and detailed placement was legal.
Global route, 2,987 s (first route 22.0 minutes, no overflow):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Build above
     - Trial B
   * - worst setup, test_mode 0
     - -153.3 ps (``u_fill/beat_sub[11]``)
     - -135.6 ps (``u_regs/s_axi_rdata[0]``)
   * - worst setup in the clk group
     - -153.3 ps
     - -71.3 ps (``u_tile/fill_skew[5]``)
   * - TNS, test_mode 0 / 1
     - -2,559.7 / -2,622.7 ps
     - -767.4 / -857.6 ps
   * - worst hold
     - -4.0 ps
     - -0.5 ps
   * - congested edges
     - 4
     - 1 (x = 853 um, the eastern relay's east end)

The word map's path left the list, and with it the beat registers' paths; ``fill_complete`` from ``fill_valid`` is
not among the worst either. Two paths moved instead, each a one-cycle path between ``clk`` and ``axi_clk`` (which
runs at half the rate, balanced with ``clk``):

- ``u_regs/skew[5]`` in the west block to ``u_tile/fill_skew[5]``, -70.0 ps: 880 ps of wire and repeaters from the
  register file to the middle of the south strip, within one ``clk`` period.
- ``u_tile/clear_seen[0]`` to ``u_regs/s_axi_rdata[0]``, -137.6 ps: the status read now goes from the tile controller
  south to the sticky bit's gate and back west to the register file.

So ``fill_skew`` sits between two paths of one period, from the register file and into the word map, and the
status bits must stay near the register file's read. Trial B is not taken.

The placement of the build above is doc/images/fcc_placed_rebuild.png, drawn by the placement report's GUI script
(``flow/fcc/place_picture.tcl``, ``make place-report-fcc``).

Trial C put only ``fill_skew`` in the beat checks' region (236 cells). Global placement reverted at its iteration 312
(overflow 0.194), as the build above did. Global route, 2,877 s (first route 23.4 minutes, no overflow):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Build above
     - Trial C
   * - worst setup, test_mode 0 / 1
     - -153.3 / -153.3 ps
     - -97.2 / -115.5 ps (``u_tile/fill_skew[2]`` from the register file)
   * - next paths (test_mode 0)
     - -134.0 ps (``fill_complete``), -72.6 ps (``fill_error_held``)
     - -75.4 ps (``u_bank7/read_half``), -42.6 ps (``fill_error_held``), -17.0 ps (``fill_fault_seen``)
   * - TNS, test_mode 0 / 1
     - -2,559.7 / -2,622.7 ps
     - -245.7 / -306.4 ps
   * - worst hold
     - -4.0 ps
     - -0.5 ps
   * - congested edges
     - 4
     - 4 (three at x = 853 um, the eastern relay's east end, and one in the south strip at x = 102 um)

Trial C is the best of the three at global route but misses by 97.2 ps on the register file's side of
``fill_skew``, so it does not meet the rule for detailed routing either, and it is not in the flow. A place for
``fill_skew`` between the register file and the word map, in the south strip, is the next thing to try; no run
has tried it.
