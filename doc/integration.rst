=================
Integration notes
=================

``fcc`` is delivered as one hardened block with eight hardened ``fcc_bank`` partitions inside. The window engines
connect along its north edge, the channel builder at the middle of its south edge, and clocks, resets, registers, the
TAP and the scan pins on its west edge. These notes say what the chip must provide and what it receives. The port
behaviour itself is specified in the interface, and the clocks, floorplan and budgets in the plan. Driving MBIST from
a tester is described in the note MBIST and TAP. Items that could not be confirmed are collected under `Open
items`_.

Clocks
======

The block takes three clocks, with the periods given in the plan (Clocks and modes).

- ``clk`` drives all lookup, fill and MBIST logic.
- ``axi_clk`` must be ``clk`` divided by two, with each rising edge on a rising edge of ``clk``. The block times the
  paths between the two as synchronous and has no synchronisers between them, so a free-running or independently
  skewed ``axi_clk`` is not allowed.
- ``tck`` is asynchronous to both and may be stopped whenever the TAP is idle or in reset.

The constraints declare ``clk`` and ``axi_clk`` on their own pins with no source latency and both rising at time 0,
so the two must arrive at the pins in phase. The block's own insertion delays are inside its timing
views (at SS the Liberty gives 842 to 990 ps for ``clk`` and 768 to 798 ps for ``axi_clk``), and the chip balances
the two pins, not the registers behind them. The tolerance is not the same in both directions. On the second ECO's
final database and its SPEF, with the func constraints and 5% derates, the register paths between the two clocks
have these margins:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Paths
     - Setup, SS
     - Hold, FF
     - Worst path
   * - ``clk`` to ``axi_clk``
     - +26.6 ps
     - +256.1 ps
     - setup from ``u_tile/fill_complete`` to ``u_regs/s_axi_rdata[5]``
   * - ``axi_clk`` to ``clk``
     - +396.9 ps
     - +21.7 ps
     - hold from ``u_regs/clear_request[0]`` to ``u_tile/clear_seen[0]``

An ``axi_clk`` that arrives early takes its lead out of the first setup margin and the second hold margin, so it
must not lead ``clk`` at the pins by more than about 20 ps. It may lag by up to about 250 ps. These margins come
on top of the uncertainties in the constraints (60 ps setup and 8 ps hold on ``axi_clk``). They were read from a
session of their own on ``build/fcc-eco2`` with ``constraints/fcc_func.sdc`` and both corners' views, not from a
project script or from sign-off, so they are an estimate and not a guaranteed window.

In scan test only ``clk`` is needed, at the shift or the capture rate, because test mode puts the register file on
``clk``. The TAP is not on any chain, and ``tck`` may stay stopped.

Resets
======

``rst_n``, ``axi_rst_n`` and ``trst_n`` are independent, and each can be applied alone. ``rst_n`` and ``axi_rst_n``
are synchronised inside the block and act synchronously, so their clocks must run while they are low, for at least
16 cycles of the clock (interface, Resets). ``trst_n`` acts asynchronously and ``tck`` may be stopped while it is
low. At power-up all three must be applied, and they may be released in any order. No port takes a transfer while
the logic behind it is still in reset, so every first access below is a plain handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - First access after it ends
   * - ``rst_n``
     - ``lk_ready`` and ``fill_ready`` stay low until the reset has left every partition, and STATUS.core_in_reset
       reads 1 until then. The first beat that ``fill_ready`` admits is taken, and it starts a tile only with
       ``fill_first``. Lookups wait for ``lk_ready``, which needs a tile filled and swapped in. The first edge that
       samples ``rst_n`` high has a = 0 for the priority window. An MBIST start is dropped until core_in_reset
       reads 0.
   * - ``axi_rst_n``
     - An access presented in the first cycle after the register file has left reset is taken as usual, and the
       channels are not ready before that. CTRL and SKEW are back at their reset values, so software writes them
       again. Lookups and fills are not disturbed.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected, and the first ``tck`` edge after the release moves it
       according to ``tms``. A running MBIST goes on.

The interface (Resets) says what each reset does to transfers in flight. CTRL.fill_enable comes out of reset at 1,
so ``fill_ready`` rises as soon as core reset is over. A builder that starts the first tile then gets SKEW 0 for it.
Where the first tile must use another SKEW, the builder must wait until software has written SKEW. The bench run
``test=resets`` applies each reset alone in mid-traffic with an access in the first cycle after it, and passed on
the RTL and in sign-off's gatesim on the synthesised and final netlists (runs/route-fcc-15.rst, the whole sign-off
of the top with the repairs).

Window engines
==============

The engines must keep to these rules.

- Treat a request presented while ``lk_ready`` is low as never sent, and present it again later.
- Present every replay no later than 32 cycles after the cycle in which the attempt it replays was accepted, which
  is 23 cycles after the retry arrives. Only then does the cache bound the wait, as the interface's section on
  allocation states.
- Pulse ``lk_release`` only after every lookup of the tile has returned its value and none is waiting for a replay,
  and present no request in the release cycle. A request in that cycle is answered from the released tile, and if the
  answer is a retry it cannot be replayed and STATUS.release_error is set.
- When ``lk_tile_lost`` rises, drop every outstanding lookup and replay, and drop every answer that arrives while it
  is high. Work resumes when ``lk_ready`` rises again with the tile that the builder resends.

Every accepted request is answered exactly once, at a fixed latency, with its tag, so the engines' scoreboards need
no time-out.

Channel builder
===============

The builder must keep to these rules.

- Send each tile as the interface's beat sequence, with ``fill_first`` on beat 0 and ``fill_last`` on the last beat
  only.
- When ``fill_tile_lost`` rises, restart from beat 0 of the oldest tile that the engines have not released. The
  level falls at the edge that takes that beat 0, which confirms the restart.
- After a fill error (STATUS.fill_error, read by software) restart the tile from beat 0 with ``fill_first``. The
  port discards everything until then.

Software must write SKEW before beat 0 of the first tile that is to use it, since a tile keeps the SKEW it was filled
with. After ``axi_rst_n`` alone it must write SKEW and CTRL again, because both return to their reset values while the
stored tiles keep theirs.

Pin order
=========

The pin tables at the end of these notes are generated by ``make pin-order`` (scripts/pin_order.tcl) from the
placed databases, ``build/fcc-eco2/6_final.odb`` for the top and ``build/fcc_bank/6_final.odb`` for the partition.
The same run reads every pin back against the level's hand-off LEF and stops on any pin whose edge, layer or
position differs, and ``make pin-order-faults`` shows it stopping on an abstract with one pin moved. The tables give
each pin's edge, layer and centre, and for the lookup ports their port number.

``fcc`` has 1,793 signal pins, all on M5 along the north and south edges and on M4 along the west edge. The east
edge has none.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Order
   * - north
     - ``lk_ready``, ``lk_release`` and ``lk_tile_lost`` at the west end (x = 42.5 to 42.7 um), then one group of 41
       pins for each port k, in port order from west to east, ports 4j to 4j+3 above partition j. Each group spans
       3.84 um at a pitch of 0.096 um inside its own quarter of the partition's width, at the end of the quarter
       nearer the middle of the row (port 15 in the middle of its quarter). Inside a group the pin placer chose
       the order of the bits, so it follows no name.
   * - south
     - The fill port (``fill_valid``, ``fill_ready``, ``fill_first``, ``fill_last``, ``fill_tile_lost`` and
       ``fill_data[255:0]``) from x = 571.5 to 596.5 um, around the middle of the 1,166.4 um edge, in the pin
       placer's order.
   * - west
     - From north to south:

       - the AXI4-Lite pins from y = 193.5 to 146.1 um, with the TAP pins (``trst_n``, ``tms``, ``tdo``, ``tdi``,
         ``tck``) among them at y = 153.9 to 153.5 um,
       - ``scan_in[17:0]`` of the top's chains at y = 146.0 to 144.4 um,
       - ``scan_out[17:0]`` at y = 98.0 to 96.4 um, beside their exit latches,
       - the partitions' ``scan_in[49:18]`` and ``scan_out[49:18]`` at y = 29.9 to 23.8 um,
       - ``scan_en``, ``axi_rst_n``, ``rst_n``, ``clk``, ``test_mode`` and ``axi_clk`` at y = 23.7 to 23.2 um,
         level with the top of the south strip.

``fcc_bank`` has 952 signal pins, all on M5, 840 on the north edge and 112 on the south edge. On the north edge
``bank_id`` and ``req_prio`` come first, then 26 pins for each port k in port order, each group in the order
``req_valid``, ``req_bank``, ``req_line``, ``req_byte``, ``resp_hit`` and ``resp_data``. On the south edge, from west
to east, come the fill port, the scan pins, ``rst_n``, ``read_half``, ``clk``, ``test_mode`` and ``scan_en`` in the
gap between the column pairs, and the MBIST bus with ``mbist_fail``.

Power
=====

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its views are signed off at SS 0.63 V 100 C and
FF 0.77 V 0 C. The chip feeds it from bumps, and the specification's static IR limit of 3% on each rail counts from
the bumps to the cells, so any drop in the package and the chip's own grid above the bumps comes on top. The table
gives the grid that the flow builds (flow/fcc/pdn.tcl and flow/fcc/bumps.tcl).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Use
   * - bumps
     - 48 ``VDD`` and 48 ``VSS`` bumps with 16 um pads at a 50 um pitch, 24 columns by 4 rows, the two rails
       alternating in both directions, so that the nearest bumps of one rail are 70.7 um apart. The first column
       stands at x = 7.5 um and the first row at y = 22.2 um, and a bump is ``VDD`` where its column and row
       numbers add up to an even number.
   * - M9
     - straps 1.6 um wide, one of each rail every 5 um along the row, so three or four straps of a rail run under
       each pad
   * - M8
     - straps 1.6 um wide, one of each rail every 10 um
   * - M7
     - straps at a 10.8 um pitch, crossing the partitions' M6 supply pins
   * - M6 and below
     - The top's own M6 and M5 straps and M1 and M2 rails feed its cells in the strips and the west block. In each
       partition 22 M6 straps of each rail are its supply pins, with M5 straps and M1 and M2 rails below.

The limit is shared between the levels because their drops add: 2.5% for the top and 0.5% for the partition
(``ir_drop_pct`` in signoff/fcc.limits.toml and signoff/fcc_bank.limits.toml), as the plan derives (IR drop).
With the bumps above, the project's check at 1.25 times the heaviest load, which is random lookup, passes on the
routed top of runs/route-fcc-14.rst with the partition's final database: ``VDD`` 2.14% (top 1.85%, partition 0.29%)
and ``VSS`` 1.93% (top 1.57%, partition 0.36%). Sign-off's IR check passes on the partition (0.24%,
runs/route-fcc-12.rst) and on that routed top (runs/route-fcc-14.rst).

The top's LEF gives its supply pins as the ends of the M8 and M6 straps and of the M1 and M2 rails at the west and
east edges. The M9 straps that the bumps land on are in the LEF only as obstruction, so a chip flow that connects
bumps to the abstract's pins finds none on M9 (see `Open items`_).

Views
=====

The Makefile builds every view from a clean checkout with the installed tools (``make handoff``). None of them is
committed. The views of record were written from the final database of the top with the repairs and the
partition's signed-off database, and ``make check-handoff`` loads them back as an integrator would
(runs/route-fcc-15.rst, Hand-off views read back).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents, for ``fcc`` and for ``fcc_bank``
   * - GDS
     - the final layout
   * - LEF
     - the abstract with signal pins, supply pins and obstructions
   * - Liberty
     - one timing model for each corner, SS 0.63 V 100 C, typical and FF 0.77 V 0 C
   * - netlist
     - the final Verilog netlist with scan chains and lockup latches
   * - SPEF
     - the extracted parasitics of the final layout
   * - SDC
     - one constraint file for each mode, func, shift, capture and mbist

In every Liberty view of both levels ``VDD`` and ``VSS`` are ``pg_pin`` groups with a voltage map, and every signal
pin is related to them; ``make check-handoff`` holds each view to that (runs/route-fcc-15.rst, Hand-off views read
back).

Scan test
=========

``test_mode`` and ``scan_en`` must be 0 in operation and during MBIST. For scan test, ``test_mode`` is held at 1.
The register file is then on ``clk``, the tester drives ``rst_n`` and ``axi_rst_n`` straight through the reset
bypass, and the SRAM enables are held low, so the macros take no part in scan and are covered by MBIST alone
(interface, Test mode). ``scan_en`` at 1 shifts every chain by one bit at each rising edge of ``clk``, at up to
100 MHz. Capture runs at 1.0 GHz with ``scan_en`` at 0.

There are 50 chains. Chains 0 to 17 are the top's own, and chain ``18 + 4*p + i`` is chain i of partition p, which
leaves its partition from its last flop and runs to the west block. Chain c goes from ``scan_in[c]`` to
``scan_out[c]``. The lengths below were traced through the flattened final netlists of both levels by ``make
scan-shift`` on the final database of the top with the repairs and the partition's signed-off one, which then
shifted a random stream through every chain (runs/route-fcc-15.rst).

.. list-table::
   :header-rows: 1
   :widths: 36 16 14 34

   * - Chains
     - Level
     - Flops
     - ``scan_out`` gives back
   * - 0 to 16
     - top
     - 343
     - ``scan_in`` inverted
   * - 17
     - top
     - 344
     - ``scan_in``
   * - ``18 + 4*p + i``, i = 0 to 2
     - partition p
     - 349
     - ``scan_in`` inverted
   * - ``18 + 4*p + 3``
     - partition p
     - 350
     - ``scan_in``

There are 17,351 scan flops in all. The longest chain is 350 flops, under the limit of 400, and the shortest is
2.0% shorter. A load takes 350 shift cycles.

Every chain ends in an exit latch (``scan_exit_<c>``, DLLx1, transparent while ``clk`` is low) in the west block
near its ``scan_out`` pin, and chain 0 also has a lockup latch (``scan_lockup_0``) where it passes between the
register file's clock branch and the core tree. The partitions' chains have no latch inside the partition. A bit
driven on ``scan_in[c]`` at one rising edge comes back on ``scan_out[c]`` exactly as many rising edges later as the
chain has flops, inverted where the table says so. The tester sees ``scan_out[c]`` change after the falling edge of
``clk``, half a shift period after the edge that shifts the chain. At the 10 ns shift period it changes 5.6 to
6.2 ns after the rising edge at the ``clk`` pin (FF to SS) and then holds for a whole period, so a strobe late in
the period, before the next falling edge, sees a settled bit. The scan pins take 40% of the shift period outside the
block (plan, I/O budgets). These times and the ``scan_en`` delay below were read from a session of their own on
``build/fcc-eco2`` with its SPEF and ``constraints/fcc_shift.sdc``.

``scan_en`` is timed only at the 10 ns shift clock, with 40% of the period outside the block. Its tree along the row
then takes 1.72 ns at SS to the pin of the farthest partition (``u_bank7``), and the partition's own tree follows.
The tester must therefore lower ``scan_en`` at least one shift period before the launch pulse of a capture and raise
it again only after the capture pulse. In test mode ``rst_n`` is timed at the shift rate only and stays high
through at-speed capture pulses (interface, Test mode).

MBIST and TAP
=============

MBIST tests all 64 macros through the TAP and reports pass or fail for each. A run destroys both tiles, so it is a
test or boot step and not something to do in traffic. It needs ``test_mode`` and ``scan_en`` at 0, ``clk`` running
and core reset over (MBIST_STATUS bit 2 at 0). A start is an instruction scan of MBIST_CTRL and a 1-bit data scan of
1, and the result is one 67-bit scan of MBIST_STATUS, whose bit ``3 + 8*p + m`` at 1 means that macro m of partition
p (instance ``u_bank<p>/u_sram<m>/u_macro``) failed. The note MBIST and TAP gives the scans cycle by cycle, the
run time on the final netlists, the place of each macro in the layout and a worked example.

The TAP is a TAP of the block. It has IDCODE, BYPASS and the two MBIST instructions but no boundary register, so
the chip must reach it through its own TAP or test network.

After a run ``lk_tile_lost`` and ``fill_tile_lost`` are high. The builder sends a tile from beat 0, and lookups
resume once it has been swapped in.

Open items
==========

- The top's LEF has no supply pin on M9, where the bumps land. Either the abstract gets the M9 straps under the pads
  as pin shapes, or the chip takes the bump connection from the GDS.
- The top is not signed off. On the final database of the top with the repairs (runs/route-fcc-15.rst) setup
  misses by 90.0 ps at SS on the MBIST address bus to partition 7, output setup by 87.1 ps at ``lk_tile_lost`` and
  hold by 12.8 ps at FF; drc fails on the clock trunk's double-width wires, and lvs on one short. Each miss is listed
  in ``signoff/pending``.
- The phase window between ``axi_clk`` and ``clk``, the ``scan_out`` timing and the ``scan_en`` delay above were
  read from sessions of their own on the final database, not from a project script or from sign-off. The phase
  window has not been held to a chip-level clock plan.
- The IDCODE manufacturer field is 0, which is no JEDEC code. The chip's own identification must come from its own
  TAP.

Pin tables
==========

.. include:: generated/pin_order_fcc.rst

.. include:: generated/pin_order_fcc_bank.rst
