Partition rebuild with a gap between the macro column pairs
===========================================================

The rebuild of record (runs/route-fcc_bank-2.rst) left one check open: 50 pins over the 320 ps slew limit at SS,
all in the byte select, on nets from the channel west of the abutting macro columns 1 and 2 to the channel east
of them. No buffer can stand on those 33 um of macro, and the router took such nets about four times their span.

Floorplan
---------

On the placement of record, 505 nets spanned both columns with every pin below the top of the macros, 293 of them
in the byte select. The plan's outline always left about 22 um across for "the gap between the pairs and the edge
keep-outs", but the floorplan had put all of it into two 10.28 um strips at the core's west and east edges. The
outer columns now stand flush with the core's edges and the pairs 20.56 um apart (commit 35769d3), with the two
pin channels at 20 um as before. The gap gets rows of 16.24 um inside its halos, taps, byte select cells and
repeaters, and the scan pins move into it beside the control pins. The outline, the north pins and the partition's
abstract are unchanged: the LEF written from the new placement equals the routed one's byte for byte.

On the new placement 223 nets span both columns and 162 of them stay below the macros' top, 54 in the byte
select, and each now meets rows in the gap after 21 um at most.

The whole partition was rebuilt from synthesis with ``make gds-fcc_bank abstract-fcc_bank`` at eight threads
(the ``NUM_CORES`` default) on the RTL of commit 79ae027. Placement took 184 s, the tree 55 s, global route 103 s,
detailed route and the first ECO script's three rounds 2,218 s, and the split ECO's two rounds 852 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Record (runs/route-fcc_bank-2.rst)
     - Gap between the pairs
   * - placement, worst setup (ps)
     - +27.2
     - +63.7
   * - global route, setup and hold (ps)
     -
     - +10.4, +10.0, no overflow (31.4% of the resources)
   * - detailed route
     - 0 markers
     - 0 markers
   * - ECO round 1
     - 99 slew misses (20% margin)
     - 73 slew misses, 67 buffers, 23 hold buffers
   * - sign-off slew at SS
     - 50 pins, worst 554 ps
     - 10 pins, worst 401 ps (first ECO script), none (split ECO)

Split ECO
---------

With the first ECO script, all ten remaining pins were loads of one net, ``u_byte_select/net3551``: a BUFx6f at
(35.8, 55.1) um in the western channel driving 17 loads in that channel, in the gap and, at x = 105.6 um, in the
eastern channel. repair_design found it in the last round and changed nothing, because it buffers by an estimated
wire that runs straight over the macros. The ECO (flow/fcc_bank/eco.tcl) now takes the nets still over their limit
after repair_design, groups their loads by the zones between the macro columns, and gives each zone beyond the
driver a BUFx4f at its edge nearer the driver, chained outwards so that no wire crosses more than one column. In
round 1 this split two nets with three buffers, and round 2 found nothing left to repair.

The final database has 22,491 cells (2,690.0 um², 23.6% SLVT, hold buffers 4.4% of the cell area), chains of 349,
349, 349 and 350 flops, and the flow's final report reads +14.5 ps setup and +10.0 ps hold.

Results
-------

The sign-off run of the first ECO script (``signoff run signoff/fcc_bank.toml --out build/signoff-bank-full``,
without ``--record``) ended SIGNOFF FAIL: 26 checks passed, electrical open on the ten pins above, and record
failed because that run was not recorded. Its figures: setup +14.6 ps and hold +10.0 ps in every mode, IR drop
0.33%, skew 60.2 ps, port skew 44.8 ps.

After the split ECO, ``signoff run signoff/fcc_bank.toml --record -j 8 --out build/signoff-bank-full`` (8.5
minutes) ends **SIGNOFF PASS**: 27 checks passed, with frozen, antenna, rebuilt, levels, goals, faults and record
not applicable. The slew row left signoff/pending, which is now empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record (runs/route-fcc_bank-2.rst)
     - Split ECO
   * - slew pins over 320 ps at SS
     - 50 (worst 554 ps)
     - 0
   * - worst setup, every mode and corner (ps)
     - +1.4
     - +14.6
   * - worst hold (ps)
     - +10.0
     - +10.0
   * - IR drop
     - 0.32% VDD, 0.35% VSS
     - 0.33% (2.33 mV)
   * - clock skew, port skew (ps)
     -
     - 60.1, 44.6
   * - cell area (um²)
     - 2,733.9
     - 2,690.0
   * - wire (um)
     - 282,089
     - 271,968
   * - power at TT (mW)
     - 32.79
     - 32.57

Not checked or not done
-----------------------

- The power grid stage now warns that 110 M4 to M5 vias on one VSS strap at x = 38.93 um (column 1's pin edge)
  and 57 M2 to M5 vias at x = 73.97 um (the east end of the gap's rows) were not inserted, because the M5 strap
  straddles the macro's edge and the rows' end. check_power_grid and sign-off's grid and ir checks pass with
  them missing; moving the M5 offset would clear them but rebuilds the partition from its power grid, and was
  not done.
- Port skew at SS reads 44.8 ps against the limit of 50 ps.
