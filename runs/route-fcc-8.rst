Top: registered drain check, a denser grid, wider relay regions, and the rebuild to global route
==============================================================================================

Drain check register (RTL)
--------------------------

The second ECO's worst path, ``u_tile/lookup_quiet[0]`` through the MBIST drain check back to ``u_tile/read_valid``
(-112.1 ps at sign-off, runs/route-fcc-7.rst), crossed the partition row twice in one cycle, and a placement region
only moved the double crossing to the fill path. ``invalidate`` in ``rtl/fcc_mbist.sv`` is now a register, loaded
from the state and idle flags of the next cycle, which ``rtl/fcc_tile.sv`` gives one cycle ahead
(``lookup_idle_next``, ``fill_idle_next``). No port sees a change, so the interface, the reference model and the
Murphi models stay as they were.

- ``make proof`` (``model/formal``) proves by k-induction, with the tile controller and the sequencer connected as
  in ``fcc`` and every other input free, that the register equals the old combinational check in every cycle
  outside reset, and that the sequencer's clock gate never closes on a change of its state. With the lookup idle
  flag taken one cycle late (``tests/cases/drain_check_late.sed``) the proof fails. Both run in CI.
- Function checks of the top on the new RTL (``signoff run signoff/fcc.toml -j 4 --only
  lock,design,bench,coverage,mutants``): bench 15 of 15, mutants 29 of 30 and 19 of 20, coverage 98.7% of lines and
  92.1% of branches, the same survivors as before.
- A review of the change against the interface alone (doc/design_review.rst, rows V1 to V4) found no fault in it. It
  found an older one that the register keeps exactly: the drain check can fire in the cycle in which ``lk_ready``
  or ``fill_ready`` is still high (V1, open).

Power grid
----------

The own IR check was run, lookup case, on the tree stage's database of the previous rebuild (runs/route-fcc-7.rst,
try 4) with the grid rebuilt at other pitches (``pdngen -ripup``, the same commands as ``flow/fcc/pdn.tcl`` with the
pitches changed, one session a variant, placement parasitics). Figures are the top's share of the drop:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - M7 pitch
     - VDD
     - VSS
   * - 5.4 um
     - 5.4 um
     - 10.8 um
     - 2.33%
     - 2.57%
   * - 5.4 um
     - 5.4 um
     - 5.4 um
     - 2.12%
     - 2.21%
   * - 2.7 um
     - 5.4 um
     - 10.8 um
     - 1.53%
     - 1.71%
   * - 2.7 um
     - 2.7 um
     - 10.8 um
     - 1.53%
     - 1.53%
   * - 2.7 um
     - 5.4 um
     - 5.4 um
     - 1.17%
     - 1.44%
   * - 2.7 um
     - 2.7 um
     - 5.4 um
     - 0.97%
     - 0.95%

The rails are fed more often with M5 halved, and M6 and M7 then carry the current to it with less loss. The last row
is the new grid. The same database gave 2.33% where the second ECO's routed one gave 3.81% with the old grid, so
placement estimates read about 0.6 of the final figure. On the global route stage's database of the previous
rebuild M7 carried 1.8% of the signal demand and M5 8.6%; at the new pitches M5 keeps about 85% of its tracks and
M6 about 70%.

The relay regions are 200 um wide instead of 80 (5.8% of each region at synthesis, against 14.4%), so that the
relay registers, their broadcast repeaters and clock leaves spread over the lower third of the north strip.

On the new placement the own IR check (lookup case, placement parasitics) reads VDD 0.97% and VSS 1.00% for the
top, against its 2.5% share.

Placement and tree
------------------

``make place-fcc`` with the new RTL and flow (commit cd75f7e). The first try stopped in legalisation (DPL-0036 on
1,082 cells): repair had put repeaters on the straight lines across the partitions, and the stage did not move
them off the row before legalising, as the later stages do. With ``move_off_partitions`` there (6,790 cells moved),
placement took 281 s. Repair put 9,801 repeaters on 8,188 nets longer than 100 um. Setup was repaired with
``test_mode`` at 0 and found no violation. Timed by mode (``make do-place-report-fcc``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup
     - Endpoint
   * - func, capture, mbist
     - -23.0 ps
     - ``g_group[7].u_group/g_port[0].u_port/response_retry`` (collection to port 28)
   * - shift
     - +372.3 ps
     - ``u_tap/data_shift[65]``

No tile controller path is in the list. Design area 136,151 um2 (60%). The tree stage put 424 clock buffers into
their registers' regions and balanced 33 branches with 184 pads to 922.3 ps; skew after it 68.1 ps at SS and
60.6 ps at FF on placement estimates (57.7 and 58.7 ps in the last rebuild).

Own IR check at placement, all four load cases, both levels (``make check-ir`` on the two placed databases,
placement parasitics):

::

  lookup VDD 0.86% + 0.22% = 1.08%
  lookup VSS 0.99% + 0.25% = 1.24%
  mbist VDD 0.52% + 0.13% = 0.65%
  mbist VSS 0.51% + 0.13% = 0.64%
  shift VDD 0.09% + 0.03% = 0.12%
  shift VSS 0.09% + 0.03% = 0.12%
  capture VDD 0.66% + 0.31% = 0.97%
  capture VSS 0.64% + 0.34% = 0.99%
  heaviest load: lookup, 282.4 mW before the factor 1.25
  CHECK ir_drop PASS VDD 1.08% (lookup, top 0.86%, partition 0.22%), VSS 1.24% (lookup, top 0.99%, partition 0.25%)

Placement estimates read about 0.6 of the routed figure with the old grid, so this is an estimate until the routed
database is checked. Sign-off's ``ir`` read 1.44% on the second ECO's database where the own check read 4.09%,
because the two assume different loads. Sign-off takes the activity of the bench's sustained workload on the final
netlist and gives each partition the power of its own run (260.5 mW of macros, 308.4 mW in all at TT). The own check
toggles every data input of the case every other cycle, counts each active SRAM at 3 mW, and scales the whole by
1.25 (330.4 mW before the factor for the top with its partitions), so the top's own cells draw about twice
sign-off's figure for them.

Partition-row crossings on the new placement (``make crossings-fcc``): in func, capture and mbist, 14 paths from
``u_tile/fill_ready`` through the fill path's beat checks back into the tile controller cross the row twice (worst
-0.8 ps in mbist), and one path from ``u_tile/fill_skew[5]`` to ``u_tile/read_skew[5]`` (+464.6 ps). The first are
listed with their reason in ``flow/fcc/row_crossings.txt``; the second fails the check. Every other listed path
crosses once.

Global route, first try
-----------------------

``make grt-fcc``, ten threads. The first route ended with no overflow (215 edges in the last rebuild), in 16.6
minutes, 10 minutes longer than before, all of it in extra rounds that cleared the overflow. Total wirelength
1,944,047 um (2,053,393 before).

repair_design was given repeaters by distance there too, and after 35 minutes it had not ended. A stack of the
process showed why:

::

  grt::FastRouteCore::run()
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
  rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
  rsz::RepairDesign::makeRepeater(...)

On global-route parasitics every repeater runs the global router again over the dirty nets. The stage was stopped.
The same mechanism sits under repair_timing at this stage, which is where the last rebuild's 74 minutes went.

Global route, second try
------------------------

repair_design on placement estimates, inside the incremental route (commit a62e68a). The stage took 27.6 minutes
(74 before):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - crossings and legalisation
     - 0.8
   * - pin access
     - 1.7
   * - first global route
     - 16.6
   * - clock branch balance, three rounds
     - 3.0
   * - repair_design and its route
     - 0.9
   * - setup repair (68 endpoints)
     - 1.9
   * - hold repair, both values of test_mode
     - 3.3
   * - route after timing repair
     - 0.6

One edge stayed over capacity by one wire, at the east edge of the western relay's region. Setup read -207.5 ps at
``fill_tile_lost``, -150.9 ps at ``u_bank7/read_half`` and -149.9 ps at ``u_regs/s_axi_rdata[5]``; hold -0.8 ps.
The first is ``tile_lost``'s route from the tile controller round the row to the fill pins, 454 ps on one wire
that the placement estimate had not shown as long. The third is a path of no mode (the register ports' test
budgets against ``clk`` with ``test_mode`` at 0), which the ECO rounds already set aside. Detailed routing was not
started on this database.

Scan latches on the second ECO's database
-----------------------------------------

Sessions of OpenROAD on ``build/fcc-eco2`` with its SPEF at both corners, in shift and capture, reported every path
into and out of the 51 latches (50 exit latches, one lockup latch). All were met:

::

  shift  SS max into latches   scan_exit_16/D     +3,229.0 ps
  shift  SS max out of latches scan_out[0]          +540.8 ps
  shift  FF min into latches   scan_exit_0/D         +42.6 ps
  shift  FF min out of latches u_regs/s_axi_rdata[7]/SI  +4,999.2 ps
  capture FF min into latches  scan_exit_0/D         +42.6 ps
  capture SS max out of latches u_regs/s_axi_rdata[7]/SI  +353.1 ps

Sign-off reads a latch's clock at its opening edge. In its capture run ``scan_exit_0/CLK`` reads 1.007 ns where
``u_regs/skew[2]``, the flop beside it on the same leaf, reads 0.939 ns. Down that branch each buffer passes a fall a
few picoseconds slower than a rise (the tree's BUFx12f stages 1 to 5 ps, the BUFx4 pads 4.6 ps each in place, the
register file's clock mux 12 ps), 76 ps in all at SS in these sessions. The tree's pads are now BUFx4f, whose fall
trails by about half as much, and no branch is pulled in for the latches any more.

Flat hold
---------

Flat timing read -6.3 ps of hold at FF in func at the lookup ports' first registers, where the timing with the
partition's views read +3.0 ps on the same netlist (sessions of OpenSTA on the second ECO's netlists, both SPEFs):

.. list-table::
   :header-rows: 1

   * - Session, FF, func
     - Mean clock arrival (clk)
     - Reference register
     - Its early arrival
     - Hold at ``input_addr[13]``
   * - top netlist and partition views
     - 640.1 ps
     - ``g_relay[1].u_relay/out_line[104]``
     - 600.1 ps
     - +3.0 ps
   * - both netlists, flat
     - 629.8 ps
     - ``g_group[6]...u_delay/tag[2]``
     - 590.8 ps
     - -6.3 ps

The port budgets count from the register nearest the mean clock arrival. Flat, the mean takes in the partitions'
11,168 registers, which at FF arrive 16 ps before the top's own on average (about 624 ps against 640 ps), since the
tree is balanced at SS; the views give each partition one clock pin and leave those registers out. The reference
moves 9.3 ps earlier, and the input budgets with it. This is the cause; the fix (balancing the partitions' registers
at FF as well, or repairing the ports against the flat reference) has not been made.

Partition placement repeats
---------------------------

Two placements of the partition at eight threads from one netlist differed (runs/release-1.rst). Floorplan, grid
and scan gave identical databases; placement did not, from detailed placement on: 52 cells inside the north-edge
fence moved, and ``DPL-0020`` mirrored 6,330 instances in one run and 6,334 in the other. The fence group was
filled in the order of the instances' handles, which carry heap addresses, and detailed placement legalises a fence
in group order; with that fixed, a third run still differed in two cells' orientation, from ``optimize_mirroring``,
which breaks ties between nets of equal length in heap order. With the group filled in name order and
``optimize_mirroring`` left out (commit 19715b7), five placements at eight threads gave one database (sha256
7b5a3223...), in 161 to 201 s, at +0.8% HPWL and +0.3 ps of worst setup. The partition's signed-off database
predates this; its next rebuild takes it. The top's placement and tree stages still call ``optimize_mirroring``.

Partition stamps overwritten, and restored
------------------------------------------

``make place-report-fcc NUM_CORES=4`` reached the partition's stages through the top's dependencies, and because
the thread count is part of each stage's command it rebuilt the partition's floorplan, grid, scan and tree stages
at four threads; a top target at eight threads then started on them too. Both were stopped. The content of every
rebuilt database equalled the original (the later stages' stamps, which hash their inputs' content, still matched),
and rebuilding the three stages at eight threads restored their stamps in 80 s. Top targets in this session then ran
with ``FCC_BANK_VIEWS=`` empty, so that the top reads the partition's views without rebuilding it.

Bench checks of the macro enables
---------------------------------

The bench now holds every SRAM model's pins to the reference model at every edge (commit cdb4c87): an enabled macro
must be the winning port's read at the L4 edge, a fill write to the fill half, or the next March C- step; no macro
may be enabled while ``test_mode`` is high; and the window follows ((a + 2) / 32) mod 32 from a test-mode reset's
release, checked over three window changes. ``signoff run ... -j 4 --only lock,design,bench,coverage,mutants`` on
both levels, before and after, on the same draws of mutants:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``fcc_bank``
     - 30 of 30, 17 of 20 control (93, 96, 104 survive)
     - 30 of 30, 20 of 20
   * - ``fcc``
     - 29 of 30, 19 of 20 (5, 101 survive)
     - 30 of 30, 19 of 20 (101 survives)

Mutant 101 flips bit 1 of ``u_mbist.element`` only outside the March and clear states. The clear state sets the
element to 0 before the March, and outside it the command bus has its enables low, so only the data pins of
disabled macros change; the interface says nothing of those. Bench, coverage and gatesim (20 of 20 on both levels'
netlists in ``build/``) passed; the bench's figures did not change. Each new check was seen to fail on a changed
copy of the RTL in a scratch folder (the three partition survivors, the test-mode reset bypass removed, the March
element order broken) and on an SRAM model that cannot tell its partition.

Netlist simulations of the new RTL
----------------------------------

On the top's new synthesised netlist with the partition's signed-off final netlist (``make fourstate mbist-netlist
SIM_NETLISTS="build/fcc/1_synth.v build/sim-synth/fcc_bank/6_final.v" SIM=build/sim-synth``):

::

  FOURSTATE PASS: every control output known in all 2220 cycles after the resets
  fcc_axi_reset_open.sed: FOURSTATE FAIL: 9 problems
  MBIST cycles: run 5159, start to status read 9111
  MBIST PASS: all 64 macros
  MBIST fault planted in partition 5 macro 6
  MBIST FAIL: partition 5 macro 6

The four-state run pulses ``trst_n``, as the interface's reset order asks, so the start level is known and the
registered drain check is too (review row V2). The MBIST figures equal those of the old netlist, as the proof says
they must.

Global route, third try
-----------------------

With a second repair_design pass on global-route parasitics after the incremental route (commit 6481c16; 97 slew
violations, 73 buffers, 1.5 minutes) and the ECO's test-budget exceptions, the stage took 32.4 minutes. No edge was
over capacity after the incremental routes. Setup in func (test_mode 0 and 1 read the same): -175.0 ps, TNS
-550.6 ps, hold -5.1 ps:

::

  u_bank7/read_half (fcc_bank)         1657.50 1832.48 -174.98 (VIOLATED)
  u_bank6/read_half (fcc_bank)         1659.53 1782.02 -122.49 (VIOLATED)
  fill_tile_lost (output)              1561.32 1619.19  -57.86 (VIOLATED)
  u_fill/beat_sub[9]$_SDFF_PP0_/D      1829.07 1864.56  -35.49 (VIOLATED)

The path register file reads (``u_regs/s_axi_rdata``) left the list, as paths of no mode should. ``read_half`` is
one register in the tile controller, which sits at the west end of the north strip by the lookup control pins, and
its route to partition 7 runs about 1 mm through 18 repeaters (830 ps). The repeaters that repair put on straight
lines across the row were moved off the row to its edges (6,790 cells at placement), not along the channels that
the routes take, which leaves long stretches between them. Two fixes follow from the paths and have not been run:
the tile controller in the collection register's region in the middle of the row, which halves its longest wire
and shortens its loop through the fill path, and row-crossing repeaters moved into the channel columns as
``move_crossing_buffers`` does for single buffers.

This database is over the 20 ps that detailed routing should start from. It was routed anyway, because another
global-route iteration with a new floorplan takes an hour to this stage and the session's time would not have left
the ECO rounds, and because earlier rebuilds' global-route misses on these long wires (-100.7 ps at
``u_bank7/read_half``, runs/route-fcc-7.rst) closed in the ECO rounds on extracted parasitics.

Trial: the tile controller in the middle of the row
---------------------------------------------------

To judge the first of those fixes at global route, a clone of commit 60bd57f with one change (``u_tile`` joins the
collection register's region, ``flow/fcc/floorplan.tcl``) ran from floorplan to global route in a scratch folder,
at four threads (``make grt-fcc FCC_BANK_VIEWS= FCC_SYNTH= NUM_CORES=4 FCC_THREADS=4``, the same synthesised
netlist and partition views). The stage took 33 minutes at four threads, the first route 14.1 of them.

.. list-table::
   :header-rows: 1

   * - Global route, func
     - Tile controller west (this rebuild)
     - Tile controller in the middle (trial)
   * - worst setup, clk
     - -175.0 ps (``u_bank7/read_half``)
     - -126.2 ps (``u_fill/beat_sub[13]``)
   * - ``u_bank7/read_half``
     - -175.0 ps
     - not in the list
   * - worst setup, all groups
     - -175.0 ps
     - -132.7 ps (``u_regs/s_axi_rdata[4]``)
   * - TNS
     - -550.6 ps
     - -1,471.8 ps
   * - hold
     - -5.1 ps
     - -11.2 ps

The double crossing of ``read_half`` went, but the fill path's word map took its place: ``u_tile/fill_skew[0]``
through ``u_fill/u_map`` to ``u_fill/beat_sub[13]`` misses by 126.2 ps, and 117 ps of it is clock skew, since the
fill beat registers behind their clock gate take the clock at 782 ps where the tile controller's register takes it
at 900 ps. The change was not taken into the flow; it needs the beat gate's branch balanced with the tile
controller's registers first.

Detailed route and the first ECO
--------------------------------

The third global route's database routed with no marker in 13 passes (``make eco-fcc FCC_BANK_VIEWS=``, ten
threads), in 97.8 minutes against 56 in the last rebuild; the first pass left 31,404 markers, and the CI dry run
shared the machine for 13 of the minutes. Markers by pass:

::

  31404 11136 8715 1716 787 474 307 238 176 90 29 14 14 0

Wire length 1,861,640 um (M2 660,653, M3 315,373, M4 471,407, M5 140,421, M6 255,467, M7 18,316). On the extracted
parasitics before the first ECO (``reports/5_3_eco_before.rpt``), both values of test_mode:

::

  worst slack max -252.92    tns max -3016.65    worst slack min -17.59
  u_bank7/read_half (fcc_bank)         1630.35 1883.27 -252.92 (VIOLATED)
  u_bank6/read_half (fcc_bank)         1645.14 1820.68 -175.54 (VIOLATED)
  u_bank7/mbist_check (fcc_bank)       1616.56 1715.92  -99.36 (VIOLATED)
  u_bank7/mbist_addr[4] (fcc_bank)     1633.82 1724.28  -90.46 (VIOLATED)
  u_fill/g_word[7].word_register[25]   1760.21 1846.22  -86.01 (VIOLATED)

The misses are the single registers that drive the whole row: ``read_half`` from the tile controller at the west
end, and the MBIST command bus to the eastern partitions. Routed, ``read_half`` reads 78 ps worse than at global
route. The first ECO found 182 endpoints violating, removed 6 buffers that drove nothing and routed 440 nets again.
