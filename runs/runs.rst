Runs
====

One row for each run that decided something. Timing is at SS 0.63 V 100 C with 5% derates; hold, overflow and DRC
are blank where the run did not reach the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first placement
     - ``fcc_bank``
     - placement
     - -9.4
     - -205.7
     -
     - 0 (trial global route)
     -
     -
     - placement-fcc_bank.rst
   * - local reset register
     - ``fcc_bank``
     - placement
     - +27.2
     - 0
     -
     -
     -
     - 8,208 (cells and macros)
     - placement-fcc_bank.rst
   * - top placement, placeholder partition view (withdrawn)
     - ``fcc``
     - placement
     - +346.0 func, -0.6 shift
     -
     -
     -
     -
     -
     - placement-fcc.rst
   * - top placement, partition's placed views
     - ``fcc``
     - placement
     - -263.8 func, +818.9 shift
     - -23,606 func
     -
     - 0 (global route)
     -
     - 35,455 cells
     - placement-fcc.rst
   * - collection chains, hops fenced (stopped)
     - ``fcc``
     - global placement, diverged
     -
     -
     -
     -
     -
     -
     - placement-fcc.rst
   * - collection chains
     - ``fcc``
     - placement
     - -181.9 func
     -
     -
     -
     -
     -
     - placement-fcc.rst
   * - reset pipeline and MBIST along the row
     - ``fcc``
     - placement
     - -29.2 func, +387.6 shift
     - -51 func
     -
     -
     -
     - 32,659 cells
     - placement-fcc.rst
   * - stitched partition views, scan pins timed in shift
     - ``fcc``
     - placement
     - -5.1 func, +384.1 shift
     - -5.1 func
     -
     - 0 (global route)
     -
     - 133,802 (with partitions), 32,659 cells
     - placement-fcc.rst
   * - review fixes, top grid halo
     - ``fcc``
     - placement
     - -3.9 func, -40.9 capture, +384.4 shift
     - -3.9 func, -184.1 capture
     -
     -
     -
     - 32,662 cells
     - placement-fcc.rst
   * - first global route, constraints read before parasitics
     - ``fcc_bank``
     - global route
     - -29.4
     - -1,432
     - +9.5
     - 0
     -
     -
     - route-fcc_bank.rst
   * - ``bank_id`` at 40%, constraints after parasitics
     - ``fcc_bank``
     - global route
     - -0.9
     - -0.9
     - +0.0
     - 0
     -
     -
     - route-fcc_bank.rst
   * - routed, ECO, first whole sign-off (SIGNOFF FAIL)
     - ``fcc_bank``
     - GDS and sign-off
     - +1.3
     - 0
     - +9.9 (FF)
     - 0
     - 4 (router)
     - 2,780 (cells)
     - route-fcc_bank.rst
   * - top tree, taps under the partitions
     - ``fcc``
     - clock tree
     - -171.0
     - -12,428
     - -0.05
     -
     -
     -
     - route-fcc.rst
   * - top tree, north taps in the channels
     - ``fcc``
     - clock tree
     - -128.6
     - -11,755
     - -0.2
     -
     -
     -
     - route-fcc.rst
   * - top global route, chain turns moved, setup not repaired
     - ``fcc``
     - global route
     - -202.2
     - -24,635
     - +5.2
     - 0
     -
     - 59% utilisation
     - route-fcc.rst
   * - partition rebuilt: row gap, fixed outline, tree, M5 straps, ECO rounds (SIGNOFF OPEN: electrical)
     - ``fcc_bank``
     - GDS and sign-off
     - +1.4
     - 0
     - +10.0
     - 0
     - 0 (router, sign-off routing passes)
     - 2,734 (cells)
     - route-fcc_bank-2.rst
   * - top with the broadcast relays, tree and repair
     - ``fcc``
     - clock tree
     - -10.8 (test_mode 0), -145.7 (test_mode 1)
     - -50.8 (test_mode 0)
     - +2.8 (test_mode 0), -113.9 (test_mode 1)
     -
     -
     - 60% utilisation
     - route-fcc-2.rst
   * - top global route with the relays, M2 at 17%; last incremental route stopped (GRT-0232)
     - ``fcc``
     - global route (first route only)
     -
     -
     -
     - 0
     -
     -
     - route-fcc-2.rst
   * - partition, gap between the column pairs, first ECO script
     - ``fcc_bank``
     - sign-off (SIGNOFF FAIL: electrical, 10 slew pins at SS, worst 401 ps; record not written)
     - +14.6
     - 0
     - +10.0
     - 0
     - 0
     - 2,690 (cells)
     - route-fcc_bank-3.rst
   * - partition, gap between the column pairs, split ECO
     - ``fcc_bank``
     - sign-off (SIGNOFF PASS, recorded in signoff.csv)
     - +14.6
     - 0
     - +10.0
     - 0
     - 0
     - 2,690 (cells)
     - route-fcc_bank-3.rst
   * - top on the partition with the column gap, to detailed route
     - ``fcc``
     - detailed route (ECO not finished)
     - -11.4 (global route), -46.4 (routed, pad net parasitics missing)
     - -11.4 (global route)
     - +5.0 (global route), -14.4 (routed)
     - 0
     - 0 (router)
     - 135,597 (cells)
     - route-fcc-3.rst
   * - top of route-fcc-3 through the final stage and sign-off (nets renamed, no ECO)
     - ``fcc``
     - sign-off (SIGNOFF FAIL: gatesim, slack, clocks, electrical, record; drc left out)
     - -268.5 (capture)
     - -3,130 (capture)
     - -122.3 (shift, capture)
     - 0
     -
     - 6,454.2 (cells)
     - route-fcc-4.rst
   * - top rebuilt, beat region and register port test budgets, first global route
     - ``fcc``
     - global route (stopped in repair)
     - -44.6 (tree)
     - -407.5 (tree)
     - -4.6 (tree)
     - 645 edges
     -
     - 135,127 (cells)
     - route-fcc-4.rst
   * - top rebuilt, nets across the row moved to channels (copy)
     - ``fcc``
     - global route (GRT-0232 in the last incremental route)
     -
     -
     -
     - 0, then 11 edges
     -
     -
     - route-fcc-4.rst
   * - top rebuilt, incremental routes allowing congestion
     - ``fcc``
     - global route (detailed route stopped at its start)
     - -98.6
     - -450.7
     - +3.5
     - 84 edges
     -
     - 135,477 (cells)
     - route-fcc-4.rst
   * - top, branches balanced at global route, ECO, first final database from the flow
     - ``fcc``
     - sign-off (SIGNOFF FAIL, 24 passed, drc not run)
     - -137.9
     - -1,722
     - -1.2 (FF)
     - 6 edges (global route)
     - 0 markers
     - 6,364.8 (cells)
     - route-fcc-5.rst
   * - release run, partition rebuilt from a clean checkout
     - ``fcc_bank``
     - sign-off (SIGNOFF PASS, 27 checks)
     - +6.6
     -
     - +10.0
     -
     -
     - 2,690.3 (cells)
     - release-1.rst
   * - top, second ECO round (hold margin 12 ps), stopped
     - ``fcc``
     - ECO detailed route (963 markers at the eighth pass)
     -
     -
     -
     -
     - 963 markers
     -
     - route-fcc-6.rst
   * - top, second ECO round (hold margin 4 ps), final database and sign-off
     - ``fcc``
     - sign-off (SIGNOFF FAIL, 25 passed, drc not run)
     - -112.1
     - -1,663
     - +3.2 (FF)
     -
     - 0 markers
     - 6,378.4 (cells)
     - route-fcc-6.rst
   * - top second ECO, complete sign-off with drc
     - ``fcc``
     - sign-off (SIGNOFF OPEN, 26 passed, drc 0 violations)
     - -112.1
     - -1,663
     - +3.2 (FF)
     -
     - 0 violations
     - 6,378.4 (cells)
     - route-fcc-7.rst
   * - top rebuild with the tile region, first try
     - ``fcc``
     - global route (stopped, DPL-0036)
     - -35.6 (tree)
     -
     - +2.6 (tree)
     -
     -
     -
     - route-fcc-7.rst
   * - top rebuild, second try (regions joined before legalisation)
     - ``fcc``
     - global route (detailed route stopped at its start)
     - -88.7
     - -3,644
     - +4.9
     - 861 edges (first route), 3 nets over partition 2
     -
     - 135,576
     - route-fcc-7.rst
   * - top rebuild, fourth try (tile region, taken out after it)
     - ``fcc``
     - global route
     - -115.6
     - -4,045
     - -6.4
     - 215 edges (first route), one net over partition 2
     -
     - 135,591
     - route-fcc-7.rst
   * - top rebuild with the registered drain check, placement (per mode, ideal clocks)
     - ``fcc``
     - placement
     - -23.0
     - -137.8
     -
     -
     -
     - 136,151
     - route-fcc-8.rst
   * - top rebuild, global route, first try (repair on global-route parasitics, stopped)
     - ``fcc``
     - global route (stopped in repair_design)
     -
     -
     -
     - 0 edges (first route)
     -
     -
     - route-fcc-8.rst
   * - top rebuild, global route, second try (repair on placement estimates)
     - ``fcc``
     - global route
     - -207.5
     - -2,732
     - -0.8
     - 1 edge
     -
     - 136,834
     - route-fcc-8.rst
   * - partition placement, five runs at eight threads (fence order, no mirroring)
     - ``fcc_bank``
     - placement
     - +64.0
     -
     -
     -
     -
     - 8,178 (cells and macros)
     - route-fcc-8.rst
   * - top rebuild, global route, third try (second repair on route parasitics)
     - ``fcc``
     - global route
     - -175.0
     - -550.6
     - -5.1
     - 0 edges after repair
     -
     - 136,855
     - route-fcc-8.rst
   * - trial: tile controller in the middle of the row (scratch clone, four threads)
     - ``fcc``
     - global route
     - -132.7
     - -1,471.8
     - -11.2
     - 0 edges after repair
     -
     - 136,833
     - route-fcc-8.rst
   * - top rebuild, first ECO round (extracted parasitics after it)
     - ``fcc``
     - first ECO
     - -122.8
     - -349.1
     - +0.1
     -
     - 5 markers after ten passes
     -
     - route-fcc-9.rst
   * - top rebuild, second ECO round, final database, sign-off without drc
     - ``fcc``
     - GDS, sign-off
     - -123.1 setup, -149.9 output setup (sign-off)
     - -334.2 (after the round)
     - -7.9
     -
     - 0 markers
     - 7,736.2 cells; 136,879 design
     - route-fcc-9.rst
   * - trial: tile controller and lookup control pins in the middle, flat port budgets (scratch, four threads)
     - ``fcc``
     - global route
     - -92.3 clk, -102.9 axi_clk
     - -1,376.8
     - -17.1
     - 0 edges after repair
     -
     - 136,892
     - route-fcc-9.rst
   * - partition rebuild from its RTL with the repeatable placement, sign-off with drc
     - ``fcc_bank``
     - GDS, sign-off
     - +5.0
     -
     - +9.7
     -
     - 0 violations
     - 2,690.9 cells
     - route-fcc-9.rst
   * - trial: tile controller copies of read_half and tile_lost, copy in the north strip (scratch, four threads)
     - ``fcc``
     - placement
     - -36.3 func (ideal clocks)
     -
     -
     -
     -
     -
     - route-fcc-9.rst
   * - top rebuild with the copies and the flat port budgets, global route
     - ``fcc``
     - global route
     - -241.6
     - -4,247.4
     - +0.7
     - 0 edges after repair
     -
     - 136,886
     - route-fcc-9.rst
   * - top global route with -resistance_aware on every incremental route
     - ``fcc``
     - global route
     - -44.2
     - -415.1
     - +0.7
     - 0 edges after repair
     -
     - 136,867
     - route-fcc-10.rst
   * - top detailed route of that database
     - ``fcc``
     - detailed route
     - -185.5 (extracted)
     - -8,860.0
     - -73.3
     -
     - 43 markers after 20 passes
     - 136,867
     - route-fcc-10.rst
   * - first ECO round on it, stopped by DRT-1231, then run again with the nets' wires destroyed
     - ``fcc``
     - ECO detailed route (not ended)
     -
     -
     -
     -
     -
     -
     - route-fcc-10.rst
   * - the first ECO round on it, run again to its end
     - ``fcc``
     - ECO detailed route (ten passes)
     - -188.6 (extracted)
     - -3,389.4
     - -12.8
     -
     - 2,279 markers
     -
     - route-fcc-10.rst
   * - the second ECO round and final database
     - ``fcc``
     - GDS
     - -284.0 (extracted)
     - -5,785.1
     - +2.8
     -
     - 2,227 markers
     - 136,962
     - route-fcc-10.rst
   * - sign-off of that final database, layout checks (SIGNOFF FAIL)
     - ``fcc``
     - sign-off
     - -283.9
     -
     - +3.2
     -
     - routing and lvs fail (15 shorts)
     -
     - route-fcc-10.rst
   * - partition sign-off again, after the top's RTL change (SIGNOFF PASS, 29 checks)
     - ``fcc_bank``
     - sign-off
     - +5.0
     - 0
     - +9.7
     -
     - 0 (drc)
     -
     - route-fcc-10.rst
   * - tree trial: wide, spaced trunk and inverter-pair pads (four threads; ten threads gave the same figures)
     - ``fcc``
     - global route
     - -109.4
     - -1,606.3
     - -0.6
     - GRT-0115 after repair (relay regions' ends)
     -
     - 136,840
     - route-fcc-11.rst
   * - tree trial: repeaters at half pitch (four threads)
     - ``fcc``
     - tree
     -
     -
     -
     -
     -
     -
     - route-fcc-11.rst
   * - tree trial: spacing alone and inverter-pair pads (four threads)
     - ``fcc``
     - global route
     - -149.3
     - -2,463.1
     - -3.5
     - GRT-0115 after repair (relay regions' ends)
     -
     - 136,912
     - route-fcc-11.rst
   * - relay regions 60 um further toward the row's ends (trial)
     - ``fcc``
     - global placement (stopped, GPL-0305)
     -
     -
     -
     -
     -
     -
     - route-fcc-11.rst
   * - relay regions 40 um further toward the row's ends (trial)
     - ``fcc``
     - global route
     - -106.9
     - -1,596.9
     - -4.9
     - GRT-0115 after repair (eastern relay's inner end)
     -
     - 136,919
     - route-fcc-11.rst
   * - bench on the repairs of issue 25 (RTL of 76b0a90, then mended)
     - ``fcc``
     - RTL bench: five runs fail, then all ten pass
     -
     -
     -
     -
     -
     -
     - bench-repairs.rst
   * - partition rebuilt on a new machine from commit a4ef882
     - ``fcc_bank``
     - sign-off: SIGNOFF PASS, 29 checks, drc included
     - +5.0
     - 0
     - +9.7
     - 0
     - 0
     - 16,116 (die)
     - route-fcc-12.rst
   * - top rebuilt with the repairs and the 50 um bumps, placement
     - ``fcc``
     - placement (own IR check 2.09% VDD, 1.90% VSS)
     - -79.6
     - -134.7
     -
     - 0 (global route estimate)
     -
     -
     - route-fcc-12.rst
   * - top rebuilt with the repairs and the 50 um bumps, global route
     - ``fcc``
     - global route
     - -153.3
     - -2,559.7
     - -4.0
     - GRT-0115, four edges over by one
     -
     - 136,842
     - route-fcc-12.rst
   * - trial B: fill_skew, fill_error and its fault flag by the fill pins
     - ``fcc``
     - global route
     - -135.6
     - -767.4
     - -0.5
     - GRT-0115, one edge over by one
     -
     - 136,856
     - route-fcc-12.rst
   * - trial C: fill_skew by the fill pins
     - ``fcc``
     - global route
     - -97.2
     - -245.7
     - -0.5
     - GRT-0115, four edges over by one
     -
     - 136,860
     - route-fcc-12.rst
   * - trial C routed (the repairs, fill_skew by the fill pins), stopped in detailed route
     - ``fcc``
     - detailed route, 14 of 20 passes (stopped)
     -
     -
     -
     - GRT-0115, four edges over by one
     - 364 markers after the 14th pass
     - 136,860
     - route-fcc-13.rst
   * - trial D: fill_skew between the register file and the word map (in the flow from commit 23a1e3c)
     - ``fcc``
     - global route
     - -47.7
     - -90.9
     - -0.7
     - GRT-0115, five edges over by one
     -
     - 136,844
     - route-fcc-13.rst
   * - top with the repairs routed (trial D's floorplan), detailed route at 14 threads
     - ``fcc``
     - detailed route, 20 passes
     -
     -
     -
     - GRT-0115, five edges over by one
     - 417 markers (408 Rect Only on the trunk's nets)
     - 136,844
     - route-fcc-14.rst
   * - the same, final stage from the routed database (no ECO round)
     - ``fcc``
     - final, extracted parasitics
     - -90.0
     - -3,214.7
     - -12.8
     -
     - 417 markers (from the route)
     - 136,844
     - route-fcc-14.rst
   * - trial E: the resistance-aware layer assignment on the first global route only (not in the flow)
     - ``fcc``
     - global route
     - -430.7
     - -932.2
     - -11.1
     - GRT-0115, four edges over by one
     -
     - 136,867
     - route-fcc-14.rst
   * - the top with the repairs, ECO round 1 with global routes not resistance-aware (not streamed)
     - ``fcc``
     - ECO, extracted parasitics
     - -297.6
     - -1,656.3
     - -27.9
     -
     - 174 markers (14 shorts)
     -
     - route-fcc-15.rst
   * - the top with the repairs, final stage with no ECO round, whole sign-off (SIGNOFF FAIL)
     - ``fcc``
     - sign-off
     - -90.0
     - -3,214.7
     - -12.8
     -
     - drc 187 markers (trunk's double width), 1 short
     - 136,844
     - route-fcc-15.rst
