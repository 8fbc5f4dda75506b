Top: the MBIST fault bench at the top, the own checks, and a second ECO round
=============================================================================

This run starts from the database of runs/route-fcc-5.rst (``build/fcc/5_3_eco.odb``, its flow stamps unchanged)
and the partition of runs/route-fcc_bank-3.rst. RTL of commit 79ae027; bench of commit 63884b8; flow of the
commit that adds ``flow/fcc/eco2.tcl``.

Gate-level MBIST fault test at the top
--------------------------------------

``test=mbist_fault`` read all-zero fail flags on both of the top's netlists. The top's gate-level runs flatten the
top and keep the partition as RTL, so a macro there is ``u_u_bank3.u_sram5.u_macro``. The bench planted each fault
under three names, none of them this one, and the SRAM model matches a name only at a hierarchy boundary. With the
fourth name (commit 63884b8), ``signoff run signoff/fcc.toml --only gatesim`` passed 20 of 20 items in 216 s on
the synthesised and final netlists of route-fcc-5.

The partition's bench is the same file, so its whole sign-off was run again (``signoff run signoff/fcc_bank.toml
-j 6 --record``): SIGNOFF PASS, 27 checks, with the same 22 figures as before.

Own checks on the first ECO's final database
--------------------------------------------

``make checks CHECK_THREADS=4``, ``make fourstate``, ``make scan-shift`` and ``make mbist-netlist`` with
``SIM_NETLISTS="build/sim/fcc/6_final.v build/sim/fcc_bank/6_final.v"``, on the final databases of route-fcc-5 and
route-fcc_bank-3:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - FAIL: setup -187.5 ps (func, SS), TNS -4,464.7 ps, negative in 3 of 8 sessions; hold -11.0 ps (shift, FF) at
       the lookup ports' first registers (``g_group[1]...input_addr[2]``), negative in 4 of 8 sessions
   * - core skew
     - PASS, 96.9 ps (func, SS; limit 100)
   * - SLVT share
     - PASS, 23.7% of the design (limit 28%)
   * - hold buffer area
     - PASS, top 5.22%, partition 4.38% (limit under 10%)
   * - utilisation and channels
     - PASS, 53.03% starting, 55.73% now, channels 9.94 um (limit 12)
   * - static IR drop, both levels
     - FAIL: VDD 4.09% (top 3.80%, partition 0.29%), VSS 4.57% (top 4.15%, partition 0.41%), lookup case (limit 3%)
   * - four-state reset
     - PASS, every control output known in 2,220 cycles; the AXI reset fault case fails as it must
   * - scan shift
     - PASS, 50 chains of 342 to 350 flops, 17,346 scan flops; both broken cases fail
   * - MBIST through the TAP
     - PASS on all 64 macros, 5,159 cycles, 9,111 from start to status read; the planted fault is reported alone

Causes of the top's sign-off misses
-----------------------------------

Read from a session on the final database and its SPEF, with the flow's constraints (test_mode 0):

- Setup -137.9 ps from ``u_tile/fill_quiet[1]`` to ``u_tile/released`` is a data path, not skew: the clock paths
  share all but their last two buffers (113.6 ps of reconvergence credit). The tile controller sits in the north
  strip (y = 158 um) and the MBIST gates in its path in the south strip (y = 18 um), so the path crosses the
  partition row twice. A ``BUFx2`` drove 33.6 fF at the row's north edge (220 ps of slew, then 190 ps in the next
  buffer at the south edge). The first ECO's repair had seen the path at -86 ps on the routed parasitics before
  its own buffers were routed.
- Clock slew 137.7 ps at TT: three leaf buffers of the tree. ``clkbuf_leaf_0_clock_tap_north_3_net`` stood at
  x = 494.6 um, just east of the western relay's placement region, with its 16 relay registers 9 to 13 um west of
  it inside the region. Its routed net had 4,170 ohm and 19.9 fF, twice the resistance of a neighbouring leaf
  (1,977 ohm), across the region's edge where global route had overflowed. The other two leaves stood 20 and
  23 um from their registers.
- Port skew 72.3 ps: every register over the limit is a scan chain exit latch or the lockup latch. They are
  ``DLLx1`` latches, which close on the fall of clk, and at the end of the west tap's chain of nine pads the fall
  arrives about 76 ps after the rise (1,077.6 against 1,001.5 ps at SS, derated). The latches' rise is at the
  mean, so the branch balance, which measures rises, saw nothing to do.
- The 106 slew pins lie mostly in the collection hops and on repair buffers of the first ECO, whose routed wires
  came out longer than repair had estimated.

Second ECO round
----------------

A new stage, ``make eco2-fcc``, works on the first round's database and SPEF in two sessions:

1. ``flow/fcc/eco2_plan.tcl`` measures under the clocks alone and writes the clock changes to a plan: the port
   registers' branches more than a pad's delay after their mean lose ECO pads at the root (a latch counted at the
   fall), and leaf buffers whose registers see over 60 ps of slew at SS move to their registers' centre.
2. ``flow/fcc/eco2.tcl`` applies the plan before it reads the constraints, then repairs slew, setup and hold
   (12 ps of hold margin) in both values of test_mode, legalises, and routes the changed nets incrementally.

Three tries stopped early, each on a finding:

- ``all_fanout`` is not an OpenROAD command (``get_fanout`` is).
- Measured at the rise, the exit latches looked on time and north tap 3 lost a pad for 15.4 ps over the mean.
- Measured at the fall, with the constraints read before the change, 1,917 endpoints missed hold after the
  latches' branch lost three pads: the ports' budgets count from the register at the mean arrival, which was one
  of those latches, and OpenSTA cannot unset a delay with a reference pin. Deleting the clocks and reading the
  constraints again gave 58 violating endpoints, as before the change, but the timer then crashed (signal 11 in
  ``endpointViolationCount``). The plan session came from that.

The plan (``build/fcc/5_4_eco_plan.tcl``): three pads out of the west tap's chain, mean of 1,736 port registers at
987.3 ps and the latches at 1,060.2 ps (clocks alone, 5% derates, no uncertainty); leaves 28 of north tap 2, 0 of north tap 3 and 37 of north tap 5 moved
by 23.0, 11.6 and 19.0 um.

Two full tries ran:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Repair
     - Nets routed again
     - Detailed route markers by pass
     - Result
   * - 12 ps, for the flat check's -11.0 ps
     - 51 slew buffers, 1,090 hold buffers (1,084 endpoints under the margin), 17 cells resized
     - 2,317
     - 13,849, 2,762, 2,303, 1,398, 1,085, 1,017, 963, 963
     - stopped by hand at the eighth pass, not converging; the hold buffers crowd the lookup ports' first registers
   * - 4 ps, for sign-off's -1.2 ps
     - 51 slew buffers, 99 hold buffers, 17 cells resized (setup repair found 6 endpoints and swapped threshold
       voltages only)
     - 337
     - 3,520, 276, 189, 6, 0
     - 5_4_eco.odb in 3,704 s (detailed route 51 minutes, peak 25.2 GB)

After the second try, on its own extraction, the flow reads setup -112.1 ps (``u_tile/read_valid``, the same double
crossing of the row), hold +3.5 ps, 45 violating endpoints, against -137.9 ps and 54 after the first ECO. Setup repair
does not rebuffer the path: its buffers cannot stand on the partitions, and it only swapped threshold voltages. The
final stage: 42,552 cells, 6,378.4 um2, 23.7% SLVT, hold buffers 5.4% of cell area, GDS in 286 s.

Sign-off's drc on the first ECO's GDS
-------------------------------------

``signoff run signoff/fcc.toml ... -j 4 --only drc --out build/signoff-top-drc`` on ``build/fcc/6_final.gds`` of
route-fcc-5, the top's first drc run: PASS, 3 of 3 items, in 5,259 s. The deck ran on 468 of the die's 2,340
windows (the command's sample); 309,915 markers lie in 20 rules that stock blocks break too, which the command does
not judge. The second round's GDS has not been through drc.

Sign-off of the second round
----------------------------

``signoff run signoff/fcc.toml -D top=build/fcc -D bank=build/fcc_bank -D bank_signoff=build/signoff-bank-full -j 8
--only`` (every check but drc) ``--record --out build/signoff-top-full``:

``SIGNOFF FAIL fcc (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna,
rebuilt, faults, record; not run: drc``

.. list-table::
   :header-rows: 1

   * - Item
     - First ECO (route-fcc-5)
     - Second ECO
   * - setup, SS
     - -137.9 ps, 37 endpoints
     - -112.1 ps (``u_tile/lookup_quiet[0]`` to ``u_tile/read_valid``), 39 endpoints, 1.663 ns in all
   * - hold, FF
     - -1.2 ps
     - +3.2 ps (passes)
   * - port skew, clk
     - 72.3 ps, 49 exit latches over 50 ps in every mode
     - passes in func and mbist; 65.5 ps in capture at ``scan_exit_0`` alone, the exit latch on the register
       file's clock
   * - clock slew, TT
     - 137.7 ps, 36 pins
     - 137.6 ps, 36 pins (unchanged)
   * - slew pins over 320 ps, SS
     - 106 (worst 463.8 ps)
     - 65 (worst 400.1 ps, ``u_collect/g_west[4].u_hop``)
   * - gatesim
     - fails (``test=mbist_fault``)
     - passes, 20 of 20

The clock slew is unchanged because legalisation put the three leaf buffers back: the ECO moved them 11.6 to
23.0 um to their registers, inside the relay and port regions, and with no free site there detailed placement took
them to the nearest free sites, the ones they had left (``clkbuf_leaf_0_clock_tap_north_3_net`` at
x = 494.586 um again). Room must be kept in those regions for the leaf buffers, or the buffers made members of the
regions' groups, before the tree is built.

Own checks on the second round's final database
-----------------------------------------------

The same commands as above, on the new final netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - First ECO
     - Second ECO
   * - flat timing
     - FAIL, setup -187.5 ps, hold -11.0 ps
     - FAIL, setup -142.1 ps (func, SS), TNS -4,278.4 ps; hold -6.3 ps (func, FF), TNS -363.3 ps
   * - core skew
     - PASS, 96.9 ps
     - FAIL, 137.3 ps (func, SS; limit 100)
   * - SLVT share
     - PASS, 23.7%
     - PASS, 23.6%
   * - hold buffer area
     - PASS, 5.22%
     - PASS, top 5.35%, partition 4.38%
   * - utilisation and channels
     - PASS
     - PASS, channels 9.94 um
   * - static IR drop, both levels
     - FAIL, VDD 4.09%, VSS 4.57%
     - FAIL, VDD 4.09% (top 3.81%), VSS 4.58% (top 4.16%), lookup case
   * - four-state reset, scan shift, MBIST through the TAP
     - PASS
     - PASS (the same figures; the broken cases fail)

Core skew got worse: the earliest late arrival fell from 956.2 to 915.8 ps while the latest stayed at 1,053.1 ps
(``clock_max_earliest_ps`` and ``clock_max_latest_ps`` of the slow func session). The three pads taken out of the
west tap bring the exit latches' fall to the port registers' mean and their rise ahead of it, so the latches are
the likely earliest sinks; the register behind the new figure was not traced. The latches close on the fall and
launch nothing at the rise, but the target stands as written and the item is open. Pulling the latches' fall in
without moving their rise needs a different cell or an inverted clock branch for them.

Not done
--------

- The build folder's stamps of the top from the scan stitch on are no longer valid: ``make picture-fcc``, then
  with ``final-fcc`` as its prerequisite and the default of four threads, rebuilt the stitch, tree and repair stages
  before it was stopped in global route. The databases from global route on are those of the ten-thread run above.
  The target no longer builds anything.
- drc on the second round's GDS; the release run of the top.
- ``make handoff`` wrote both levels' views (the top's from the second round's final database, MANIFEST.txt in
  each folder); they were not read back by any tool.
