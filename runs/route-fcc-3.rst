Top on the partition with the column gap
========================================

The top was rebuilt from synthesis on the RTL of commit 79ae027, with the views of the rebuilt partition
(runs/route-fcc_bank-3.rst), the test-mode reset constraints of commit d43f337 and six threads throughout::

    make eco-fcc FCC_BANK_LEF=build/bank_v3/fcc_bank.lef FCC_BANK_LIB=build/bank_v3/fcc_bank_slow.lib \
      FCC_BANK_VIEWS= FCC_BANK_DIR=build/bank_v3 FCC_THREADS=6 NUM_CORES=6

``build/bank_v3`` holds the partition's views from its first ECO script. The split ECO that followed changed one
byte select net inside the partition. Its LEF is the same, and its Liberty moves arcs by a fraction of a
picosecond (area 8,193.966 to 8,193.585 um²).

Rehearsal on placed views
-------------------------

While the partition was routed, the top ran once on views written from the partition's placement. Its tree repair
stopped in legalisation::

    [INFO DPL-0035]  wire27949
    [ERROR DPL-0036] Detailed placement failed.

``wire27949``, a BUFx16f that repair put on a net from the north strip to the south one, stood at
(324.0, 129.4) um, in the 9.9 um channel between partitions 1 and 2, further from a free row than the legaliser
searches. Repair buffers on the partition row now move to the nearer strip or the west block before each
legalisation (``move_off_partitions``, commit 07ab835). The stage then legalised, moving 104 cells in this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - placement
     - 271
     -
   * - stitching
     - 18
     - 18 chains of 342 or 343 flops, 1 lockup latch, 50 exit latches
   * - tree
     - 45
     - 54 trunk, tree and leaf buffers, 13 clock gates, three of them cloned
   * - balance and repair
     - 337
     - 138 delay buffers over 35 branches to 928.7 ps at SS; skew over both levels 71.0 ps SS, 65.8 ps FF
       (91.0 and 63.0 before); 1,682 hold buffers; -43.3 ps setup, -6.0 ps hold
   * - global route
     - 2,512
     - no overflow (21.2% of the resources, 1.95 m of wire), 991 buffers for 671 slew misses, 69 hold
       buffers; -11.4 ps setup and +5.0 ps hold in both values of ``test_mode``
   * - detailed route
     - 5,014
     - 19,414 markers after the first pass, 3,049 after the second, 2,216 after the third, 0 at the end;
       no antenna violation; 135,597 um² at 60% utilisation

With ``rst_n`` held in capture and timed at the shift rate, the test-mode misses of runs/route-fcc-2.rst (-145.7 ps
setup, -113.9 ps hold) are gone, and both values of ``test_mode`` give the same worst paths. The incremental routes
with ``-allow_congestion`` ended without the stop of the earlier run.

Worst path
----------

The one setup miss left at global route is the fill beat's clock gate enable::

    Startpoint: fill_first (input port clocked by clk)
    Endpoint: u_fill/u_beat_gate/u_cell (rising clock gating-check end-point clocked by clk)
                          927.5  927.5   clock network delay (propagated)
                          350.0 1277.5 ^ input external delay
    ...
         1   34.1   19.3   37.7 1572.8 v u_fill/u_beat_gate/wire28456/Y (BUFx16f_ASAP7_75t_SL)
                   246.7   81.6 1654.4 v u_fill/u_beat_gate/u_cell/ENA (ICGx1_ASAP7_75t_L)
                          714.3 1714.3   clock network delay (propagated)

(the lines are from the tree stage, -43.2 ps). The gate stands at x = 584 um, among its 276 registers (x = 491 to
678 um), and clocks them about 213 ps before the registers' mean arrival, since the tree below it spans 190 um.
Its enable logic was placed near its western clone at x = 357 um, 195 um away, while the fill pins stand at
x = 572 um:

.. list-table::
   :header-rows: 1

   * - Cell on the enable path
     - x, y (um)
   * - ``fill_first`` pin
     - 572.0, 0.0
   * - ``u_fill/_3770_`` (first buffer)
     - 569.6, 3.0
   * - ``u_fill/rebuffer28675``
     - 478.0, 18.6
   * - ``u_fill/_3784_``, ``_4720_``, ``_4781_`` (the enable's gates)
     - 356 to 358, 16 to 17
   * - ``u_fill/u_beat_gate/u_cell``
     - 584.4, 8.4

So the enable runs 215 um west and 230 um back. The fill controller's registers sit with that logic, between the
fill pins and the register file in the west block (``u_regs/fill_enable`` at x = 3.7 um).

A trial on a copy of this run's stitched database (``build/fcc_try``, not committed) split every clock gate whose
registers span more than 64 um into copies along them (the beat gate into three, the MBIST sequencer's into six).
Skew over both levels fell from 71.0 to 53.4 ps at SS, but after repair the enable missed by 53.3 ps instead of
43.3 ps, because the enable now also runs to the far copies. The cause is the enable logic's place, so the next
fix is a placement region for the fill controller beside the fill pins, as the fill words already have in the
south strip; it rebuilds the top from its floorplan and was not tried in this run.

Detailed route and ECO
----------------------

The route stage stopped at once on its first run, since ``detailed_route`` no longer takes its layers as options
(DRT-0509). With the layers set by ``set_routing_layers`` (commit 4733199) it ended without a marker.

On extracted parasitics the routed top read -46.4 ps setup (``u_tile/released``, then ``read_valid`` and
``fill_complete``) and -14.4 ps hold (scan inputs of ``u_fill/g_word[3]``), 56 endpoints in all. Those figures are
not trustworthy for the gated branches: the SPEF reader dropped the parasitics of the tree's delay buffer nets
with over 1,000 warnings like::

    [WARNING STA-1652] build/fcc/5_2_route.spef line 2371954, pin u_fill/g_word\[3\].u_word_gate/clock_pad_9128401:16 not found.

because each delay buffer and its net had the same name, so the net's nodes read as pins of the cell. The balance
step now names the nets apart (commit e33caee), which rebuilds the top from its tree and was not tried here.

The ECO's repair added 255 buffers for 298 slew misses and 21 hold buffers and routed 575 nets again. Its detailed
route checks the whole top in its first pass: 22 minutes in, at 80% of that pass, it showed 10,601 markers. It
had not ended when the session stopped, so this run has no ECO database, GDS, final report or sign-off run.

Not done
--------

- The top's ECO, GDS, final report, sign-off run, hand-off views, and the project's checks on its final netlists.
- The fill beat gate's enable (above) and the trial fix of the fill controller's region.
- The top was placed on the partition's views from before its split ECO (``build/bank_v3``); the signed-off
  partition (``build/signoff-bank-full``) differs from them in one byte select net and by a fraction of a
  picosecond in some timing arcs.
