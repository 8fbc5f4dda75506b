=============
MBIST and TAP
=============

``fcc`` tests its 64 SRAM macros with March C- and is started and read through a small IEEE 1149.1 TAP on its west
edge. The sequencer (``u_mbist``) sits at the top and drives a registered command bus into the eight partitions. A
collar beside each macro compares every read with the expected background and keeps a sticky fail flag, so the
result is one pass or fail bit per macro. The TAP (``u_tap``) runs on ``tck`` alone and reaches the core through two
synchronised crossings: a start level going in and the run state coming out. What the ports and registers do is
specified in the interface (sections TAP and MBIST), and this note does not restate its rules. It gives what a test
engineer needs to drive a run from a tester and to find a failing macro in the layout.

TAP
===

The instruction register is 4 bits wide and captures ``4'b0001``. Test-Logic-Reset, reached through ``trst_n`` or
five ``tck`` cycles with ``tms`` high, selects IDCODE. Data and instructions shift least significant bit first, and
``tdo`` changes on the falling edge of ``tck``. The instruction and the MBIST start level load on the falling edge of
``tck`` in Update-IR and Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - ``4'b0001``
     - 32
     - ``32'h1FCC_0001``: version 1, part number ``16'hFCC0``, manufacturer field 0
   * - MBIST_CTRL
     - ``4'b1000``
     - 1
     - the start level
   * - MBIST_STATUS
     - ``4'b1001``
     - 67
     - the run state and the 64 fail flags, captured only
   * - BYPASS
     - ``4'b1111`` and every other code
     - 1
     - bypass, captures 0

A 32-bit scan right after a TAP reset should return ``32'h1FCC_0001``, which is the usual first check that the
chain to the block is intact. The manufacturer field is 0, which is no JEDEC code. The TAP has no boundary register
and no EXTEST or SAMPLE/PRELOAD, so it is a TAP of the block and not of the chip (see the integration notes, MBIST
and TAP).

Control and status
==================

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - MBIST_CTRL
     - 0
     - start level
     - Update-DR loads it from the shifted bit and Capture-DR returns the level as it stands. A run starts on its
       rising edge as the core sees it, only while core reset is over and no run is active. ``trst_n`` clears it.
   * - MBIST_STATUS
     - 0
     - running
     - a run is active
   * -
     - 1
     - done
     - the last run finished and its fail flags are final
   * -
     - 2
     - core_in_reset
     - core reset has not yet left the top and every partition, so a start now would be dropped
   * -
     - 66:3
     - fail flags
     - bit ``3 + 8*p + m`` is macro m of partition p (see `Fail flags in the layout`_)
   * - STATUS (AXI, ``0x00C``)
     - 6
     - mbist_running
     - the same run state, read by software on ``axi_clk``
   * -
     - 7
     - tile_lost
     - 1 after a run, until the builder sends beat 0 of a tile

Running, done and core_in_reset each cross into ``tck`` through a two-flop synchroniser (``u_tap/u_status_sync``), so
a scan sees them two ``tck`` edges late. The fail flags are not synchronised. The sequencer loads them at the edge at
which done rises and holds them until the next run finishes, and the TAP captures them only while its synchronised
done is 1. While done reads 0 the fail flags read 0, so a scan taken during a run never shows a half-finished result.

Starting and reading a run
==========================

Each scan below starts and ends in Run-Test/Idle. An instruction scan takes 10 ``tck`` cycles and a data scan of n
bits takes n + 5.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Scan
     - ``tms`` in each cycle
     - ``tdi`` and ``tdo``
   * - instruction (10 cycles)
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - ``tdi`` carries the code in cycles 5 to 8, bit 0 first, while ``tdo`` gives the capture value 1, 0, 0, 0
   * - data, n bits (n + 5 cycles)
     - 1 0 0, then n - 1 zeros and a 1, then 1 0
     - bit i goes in on ``tdi`` and comes out on ``tdo`` in cycle 4 + i

A complete run with the minimum number of cycles, with ``tck`` at 25 MHz, 40 core cycles a ``tck`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - Step
     - Action
     - ``tck`` cycles
     - Notes
   * - 1
     - IR MBIST_STATUS, then a 3-bit DR scan
     - 10 + 8
     - bit 2 must read 0, because a start during core reset is dropped
   * - 2
     - IR MBIST_CTRL, then a 1-bit DR scan with ``tdi`` at 1
     - 10 + 6
     - ``tdo`` shows the old level. If it reads 1, scan a 0 and then the 1 again (6 + 6).
   * - 3
     - wait in Run-Test/Idle
     - 131
     - the run takes at most 5,145 core cycles after Update-DR (128.6 ``tck`` cycles), plus two for the status
       synchroniser
   * - 4
     - IR MBIST_STATUS, then a 67-bit DR scan
     - 10 + 72
     - Expect running 0, done 1 and core_in_reset 0. The run passed when every fail flag is 0.

Steps 2 to 4 take 229 ``tck`` cycles, 9,160 core cycles. Instead of the fixed wait, a tester can poll with 2-bit DR
scans of MBIST_STATUS (7 cycles each, the instruction stays selected) until done reads 1, and then take the full
scan. Partial scans are safe because MBIST_STATUS is never updated. While the run is active ``lk_ready`` and
``fill_ready`` are low. Afterwards ``lk_tile_lost`` and ``fill_tile_lost`` are high until the builder sends beat 0
of a new tile, and lookups wait for that tile.

Run time
========

The run is counted as the interface counts it, in rising edges of ``clk`` from the falling edge of ``tck`` in the
Update-DR that raises the start level to ``fill_ready`` rising again. The March operations take exactly 5,120 of
them. The rest is the time the start level takes to reach the sequencer, the drain of the lookup pipeline and the fill
path, one clear cycle, and eight cycles after the last command for the last compare to reach the flags.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Figure
     - Limit
     - Measured
     - Run
   * - run, Update-DR to ``fill_ready``, both levels' final netlists
     - 5,145 (interface, MBIST)
     - 5,139
     - ``make mbist-netlist``, see below
   * - start, run and one status read, final netlists
     - 12,000 (specification)
     - 9,091
     - as above
   * - longest run of the RTL bench over its tests and seeds
     - 5,145
     - 5,144
     - ``bench_mbist_cycles`` of ``signoff run --only bench`` on the RTL with the falling-edge update

The netlist figures come from ``make mbist-netlist`` with ``SIM_NETLISTS="build/sim/fcc/6_final.v
build/sim/fcc_bank/6_final.v"``. Those netlists were written from the top's final database of runs/route-fcc-15.rst
(routed with the repairs, no ECO round) and the partition's signed-off final database (runs/route-fcc-12.rst), both
from the RTL of commit a4ef882. The run is recorded in runs/route-fcc-15.rst (Netlist simulations). On the netlists
of an earlier RTL, whose TAP loaded the start level on the ``tck`` rise after Update-DR, the run took 5,159 cycles,
20 more (half a ``tck`` period at 40 ns; runs/route-fcc-9.rst). Verilator simulates both netlists without delays, with cell models
taken from the typical Liberty, so the figures count cycles and say nothing about timing. The bench measures start
to read from its first TAP step, and it starts the read when ``fill_ready`` rises instead of after a fixed wait, so
its total comes in a little under the 9,160 cycles of the sequence above.

Timing of the mbist mode is not closed. On the final database of the top with the repairs the top's sign-off reads
-90.0 ps of setup at SS in func, capture and mbist, on the sequencer's address and check lines to partition 7, and
-87.1 ps of output setup at ``lk_tile_lost`` (runs/route-fcc-15.rst, listed in ``signoff/pending``).

Fail flags in the layout
========================

Fail flag ``8*p + m``, which is MBIST_STATUS bit ``3 + 8*p + m``, belongs to macro m of partition p. In the
netlists the macro is instance ``u_bank<p>`` of ``fcc_bank`` in the top's netlist and, inside it, the flattened
instance ``u_sram<m>/u_macro`` (written ``\u_sram<m>/u_macro`` in Verilog) of ``fakeram_256x64``. Its full name is
``u_bank<p>/u_sram<m>/u_macro``.

.. list-table:: MBIST_STATUS bit of each macro
   :header-rows: 1
   :stub-columns: 1

   * - Partition
     - m = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``u_bank0``
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - ``u_bank1``
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - ``u_bank2``
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
   * - ``u_bank3``
     - 27
     - 28
     - 29
     - 30
     - 31
     - 32
     - 33
     - 34
   * - ``u_bank4``
     - 35
     - 36
     - 37
     - 38
     - 39
     - 40
     - 41
     - 42
   * - ``u_bank5``
     - 43
     - 44
     - 45
     - 46
     - 47
     - 48
     - 49
     - 50
   * - ``u_bank6``
     - 51
     - 52
     - 53
     - 54
     - 55
     - 56
     - 57
     - 58
   * - ``u_bank7``
     - 59
     - 60
     - 61
     - 62
     - 63
     - 64
     - 65
     - 66

Every partition is the same placed block, so a macro's place in the die is its partition's origin plus the macro's
place inside the partition. The positions below were read from the top's final database of runs/route-fcc-15.rst and the
partition's signed-off one (``build/fcc/6_final.odb`` and ``build/fcc_bank/6_final.odb``), in um from the lower left corner of each outline, and are the lower left corners of
the instances. Every partition stands in orientation R0 at y = 23.760 um, one every 141.696 um along the row.

.. list-table:: Partition origins in ``fcc``
   :header-rows: 1

   * - Partition
     - x
     - Partition
     - x
   * - ``u_bank0``
     - 42.768
     - ``u_bank4``
     - 609.552
   * - ``u_bank1``
     - 184.464
     - ``u_bank5``
     - 751.248
   * - ``u_bank2``
     - 326.160
     - ``u_bank6``
     - 892.944
   * - ``u_bank3``
     - 467.856
     - ``u_bank7``
     - 1034.640

.. list-table:: Macros in ``fcc_bank`` (16.72 x 42 um each)
   :header-rows: 1

   * - m
     - Instance
     - Half
     - Sub-bank
     - x
     - y
     - Orientation
   * - 0
     - ``u_sram0/u_macro``
     - ping
     - 0
     - 2.160
     - 44.736
     - MY
   * - 1
     - ``u_sram1/u_macro``
     - ping
     - 1
     - 38.880
     - 44.736
     - R0
   * - 2
     - ``u_sram2/u_macro``
     - ping
     - 2
     - 76.160
     - 44.736
     - MY
   * - 3
     - ``u_sram3/u_macro``
     - ping
     - 3
     - 112.880
     - 44.736
     - R0
   * - 4
     - ``u_sram4/u_macro``
     - pong
     - 0
     - 2.160
     - 2.160
     - MY
   * - 5
     - ``u_sram5/u_macro``
     - pong
     - 1
     - 38.880
     - 2.160
     - R0
   * - 6
     - ``u_sram6/u_macro``
     - pong
     - 2
     - 76.160
     - 2.160
     - MY
   * - 7
     - ``u_sram7/u_macro``
     - pong
     - 3
     - 112.880
     - 2.160
     - R0

Column s of a partition holds sub-bank s, with the ping macro in the north row and the pong macro in the south row.
The half and sub-bank hold at four sub-banks, the planned size.

Example with a planted fault
============================

The second run of ``make mbist-netlist`` plants a stuck-at-1 fault on bit 17 of every word of one macro model,
``u_bank5/u_sram6/u_macro``, and must report that macro alone. On the final netlists above it printed::

  MBIST fault planted in partition 5 macro 6
  MBIST cycles: run 5139, start to status read 9091
  MBIST FAIL: partition 5 macro 6

The ping half passes, since the faulty macro is a pong macro. In the pong half, element 0 writes zeros, and the
first read of element 1 (up r0 w1, address 0) returns bit 17 as 1 against the all-zero background, which sets the
macro's flag. The 67-bit status scan then reads running 0, done 1, core_in_reset 0 and one fail flag, bit
``3 + 8*5 + 6 = 49``, which is ``67'h0_0002_0000_0000_0002``. On ``tdo`` that 1 comes in cycle 53 of the 72-cycle
data scan. The bench found no other bit at 1, since it prints a line for each.

Bit 49 names ``u_bank5/u_sram6/u_macro``: partition 5, macro 6, the pong macro of sub-bank 2. In the layout it is
the south macro of column 2 of ``u_bank5``, at (751.248 + 76.160, 23.760 + 2.160) = (827.408, 25.920) um in ``fcc``,
and it reaches to (844.128, 67.920) um.

What was run
============

No simulation was run for this note. The figures are those of the ``make mbist-netlist`` run recorded in
runs/route-fcc-15.rst, and the positions were read from the two databases named above. The RTL bench exercises the
same path with a fault in each macro of a random half and then of the other half (``test=mbist_fault``), and the
top's sign-off ran that test on the synthesised and final netlists in its gatesim check (runs/route-fcc-15.rst).
