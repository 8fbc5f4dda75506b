=================
Pediment-FCC plan
=================

The feature-channel lookup cache holds two tiles of detector features in 64 SRAMs and answers 32 lookup ports every
cycle. It is built as one top level, ``fcc``, and eight instances of one hardened bank partition, ``fcc_bank``
(``u_bank0`` to ``u_bank7``, bank 0 at the west end). The top level registers the ports, maps addresses, broadcasts
every request to every partition, collects the answers and runs the fill port, the registers, the TAP and the MBIST
sequencer. Each partition holds eight 256 x 64 macros and does the arbitration, the merge and the byte select for its
four sub-banks. What is seen at the ports is specified in ``doc/interface.rst``. This page explains how the design
meets it, where it is placed and how its sizes and margins follow.

Data organisation
=================

A tile is 10 channels of 80 x 80 byte cells. With eight cells a word it is 8,000 words, and one half of the cache
(32 macros of 256 words) holds 8,192, so a tile fits with 250 of the 256 lines in use at four sub-banks. At two
sub-banks a half of a sub-bank is two macros deep and the tile takes 500 of 512 lines.

Words interleave across the B banks (32 at four sub-banks) by the map in the interface. The rotation only permutes
the words of one group of B consecutive words, so every SKEW setting is a bijection and a tile always fits.
Consecutive words of a group land in consecutive banks, and so in different partitions, because the partition is the
bank's low three bits. At SKEW 0 the word below (10 words on) lands 10 banks further on. A window's neighbouring
lookups therefore spread over the banks.

The channel step handles a case that the plain interleave does not. Ten engines that read the same cell of every
channel ask for the same word index n in ten lines, and at SKEW 0 all ten land in bank ``n mod 32`` and are served
one a cycle. With a channel step of 3 the rotations are 0, 3, 6, up to 27, and the ten lookups land in ten banks.
The group step does the same for words that are a multiple of B apart.

A fill beat carries four consecutive words of one group, which go to four consecutive banks and so to four different
partitions. Each partition therefore takes at most one word a beat, and its fill port is 64 bits wide.

Each sub-bank has a ping macro and a pong macro. All 32 ping macros form one half and all 32 pong macros the other.
One half is read while the other is filled, so a read never meets a write in one macro and single-port macros
suffice.

Pipeline
========

A request passes nine registers, L0 to L7 and the broadcast relay R, on its way from the lookup pins back to them.
Accepted at E\ :sub:`t`, it is at the partition's ports in cycle t+3 and its answer leaves them in cycle t+7, so the
partition's own latency is four cycles. R was added after the top's global route (runs/route-fcc.rst), where the
broadcast from L1 to the far partitions missed by 202 ps; the stage names L0 to L7 keep their meaning.

.. list-table::
   :header-rows: 1
   :widths: 7 10 23 60

   * - Stage
     - Captures at
     - Place
     - Work
   * - L0
     - E\ :sub:`t`
     - top, beside port k
     - input register (valid, address, tag), taken only while ``lk_ready`` is high
   * - L1
     - E\ :sub:`t+1`
     - top, beside port k
     - out-of-range check, address map with the readable tile's SKEW, window port P from the free-running counter,
       broadcast register
   * - R
     - E\ :sub:`t+2`
     - top north strip, above the middle of each half of the row
     - broadcast relay: two copies of the broadcast register, each driving the four partitions of its half, the
       window port P included
   * - L2
     - E\ :sub:`t+3`
     - partition north edge
     - request register for all 32 ports
   * - L3
     - E\ :sub:`t+4`
     - partition, between the macro pairs
     - sub-bank match, allocation and merge, grant, line and byte registers
   * - L4
     - E\ :sub:`t+5`
     - partition, at the macro pins
     - read-half select and BIST mux, the SRAM captures the line
   * - L5
     - E\ :sub:`t+6`
     - partition logic band
     - SRAM read, byte select for 32 ports, response register
   * - L6
     - E\ :sub:`t+7`
     - top north strip, middle of the row
     - collection register, where the two collection chains meet
   * - L7
     - E\ :sub:`t+8`
     - top, beside port k
     - retry, tag and valid from the delay line, output register driving ``lk_resp_*``

Tags and valid never go to the partitions. The top keeps a per-port delay line of valid, tag and out-of-range bits
from L0 to L7 (seven stages from L1, the relay's included), and a request that reaches L7 without a hit becomes a
retry. The latency is therefore fixed and does not depend on load. A partition's ``resp_data`` is zero wherever it
has no hit, so collection is a plain OR.

The OR is built as two chains. One starts at partition 0 and runs east, the other starts at partition 7 and runs
west, and each partition on the way ORs its answers into the chain beside its own pins. The chains meet in the middle
of the row, where L6 registers every port's answer, and L7 beside port k takes it from there. The cycle from L5 to L6
then spans at most half the row, and so does the cycle from L6 to L7. The first placement collected each port's eight
answers in one OR beside the port, which put the full length of the row and the OR into one cycle and missed by
264 ps (runs/placement-fcc.rst). The chains also carry one answer a port across each gap between partitions, instead
of up to four, which cut the number of long wires and their repeaters.

Allocation and merge
====================

Each sub-bank has its own allocator in L3. It picks the first requesting port in the order P, P+1, ..., P+31, takes
that port's line, grants every request for the same line and answers the rest with retries. The window mask marks the
ports from P upwards, so the pick is two find-first trees (the lowest request at or above P, and the lowest overall)
followed by 32 line compares against the winner. This is the deepest logic of the design and is written and timed
first. The grant, the line and each port's byte select are registered together, so a port never receives a byte of
another port's word.

P is one number for the whole cache, computed at the top from a counter that starts at core reset and broadcast with
the requests on ``req_prio``. Every sub-bank thus uses the same order, and a reference model predicts every answer
exactly from the cycle count.

The first plan kept one reservation per sub-bank, holding a port and a line, which the first loser claimed and which
only that port's request for that line could use. The second review showed that this does not bound replays. Take
all requests on one sub-bank for different lines, with replays returning after 9 cycles. Port 0 requests alone in
cycles 0, 9, 18 and so on and wins, so round-robin order next starts at port 1. Ports 1, 2 and 3 request in cycles 1,
10, 19 and so on. In cycle 1 port 1 wins, port 2 claims the reservation and port 3 retries. In cycle 10 port 2 wins by
reservation and port 1 claims it. In cycle 19 port 1 wins and port 2 claims it again. The pattern repeats and port 3
is never served. A two-port model has no second loser and cannot show this. The priority window has no state per
sub-bank at all. Every port is first for 32 cycles out of every 1,024, so a port that keeps replaying is served
within the bound stated in the interface.

The window does not lower throughput, because every requested bank still grants one word a cycle. It only decides
which word.

Tile exchange
=============

The builder streams a tile beat by beat. The top counts beats from ``fill_first``, computes each word's bank and
line with the SKEW latched at beat 0, and hands each partition its word through a fill register beside the partition
in the south strip. The partition's fill port names the half it writes (``fill_half``) instead of deriving it from
``read_half``, so a word still on its way when the halves flip cannot land in the wrong half.

The halves swap only with both the lookup pipeline and the fill path empty. A lookup accepted before the swap
therefore reads the old tile to the end, and no fill word reaches a half that is being read. ``lk_ready`` falls at
the release, so no lookup meant for the next tile is answered from the old one, and it rises only when a readable
tile exists, which also covers the time after reset.

A fill error must not block the port. After a ``fill_last`` on the wrong beat the port keeps ``fill_ready`` high and
discards beats until the next ``fill_first``, so the builder can always restart. Only a ``fill_last`` that completes a
valid tile holds ``fill_ready`` low, and that wait ends at the swap.

Reset and MBIST destroy both tiles, and the engines may still hold replays of the old tile. Without a signal they
would replay them against whatever tile arrives next and receive its bytes as hits. tile_lost tells the engines to
drop everything they hold and tells the builder to send the oldest unreleased tile again. It falls at the next beat
0, so the builder sees its restart acknowledged.

Two of the tile controller's registers drive wires across the whole row: ``read_half`` to every partition's south
edge, and ``tile_lost`` to ``lk_tile_lost`` at the west end of the north edge and ``fill_tile_lost`` in the middle of
the south edge. Routed, ``read_half`` missed by 122.8 ps at partition 7 after the first ECO round and
``fill_tile_lost`` by 149.5 ps after the second (runs/route-fcc-9.rst), and no place for the tile controller served
all of its ports (a trial in the middle of the row moved the misses to the register file's status reads and the
fill path). So after RTL freeze the tile controller gained a copy of each: ``read_half_east`` drives partitions 4 to
7 from the eastern broadcast relay's region in the north strip, and ``tile_lost_fill`` drives ``fill_tile_lost``
from among the fill path's beat checks by the fill pins. Each copy has its original's reset and next state, so the two are equal in
every cycle and no port sees a change. ``make proof`` proves it by induction from any reset (``model/formal``), and
fails on a copy reset to the other value.

Resets
======

Core and register flops use synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each reset is
synchronised by two flops in an ``fcc_sync`` wrapper and needs its clock running while it is low. The core reset is
pipelined to the partitions on their ``rst_n`` ports, which are already synchronous. ``lk_ready`` and ``fill_ready``
wait for the last partition to leave reset, so no port takes a transfer while logic behind it is still in reset.

The per-port valid and tag delay line has no reset. During core reset it keeps running with hits forced off, so every
lookup in flight leaves L7 as a retry in its own cycle and none is lost. The MBIST start edge detector loads the
synchronised request during core reset, so leaving reset never starts a run.

The register file has its own reset, which leaves lookups and fills running with the SKEW latched in each tile. The
sticky STATUS bits are set by core events, so they live in the ``clk`` domain and only core reset clears them. The TAP
flops are reset asynchronously by ``trst_n`` as IEEE 1149.1 asks, since ``tck`` is often stopped while it is low. They
are not on the scan chains.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 1.0 ns, 10 ns in shift
     - all logic but the register file and the TAP
   * - ``axi_clk``
     - ``axi_clk``
     - 2.0 ns
     - register file in the west block
   * - ``tck``
     - ``tck``
     - 40 ns
     - TAP

``axi_clk`` is ``clk`` divided by two outside the block and arrives aligned with it. The constraints declare it on its
own port with edges on every second ``clk`` edge, so paths between the two are timed as synchronous and need no
synchronisers. Its tree is balanced with the core tree at the west block. ``tck`` is asynchronous to both. In test mode
a clock mux behind the ``fcc_clock_mux`` wrapper puts the register file on ``clk``, so shift and capture use one
clock.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``clk`` 1.0, ``axi_clk`` 2.0, ``tck`` 40
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``clk`` 10.0, ``tck`` 40
     - ``test_mode`` 1, ``scan_en`` left free and timed as an input
   * - capture
     - ``clk`` 1.0, ``tck`` 40
     - ``test_mode`` 1, ``scan_en`` 0
   * - mbist
     - ``clk`` 1.0, ``axi_clk`` 2.0, ``tck`` 40
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1

Both levels have all four modes. ``scan_en`` is inserted after synthesis, so sign-off must not find it held at one
value in every mode. Leaving it free in shift also lets the flow repair hold on shift paths behind clock gates. Setup
is signed off at SS 0.63 V 100 C and hold at SS and at FF 0.77 V 0 C.

Test
====

Scan
----

Every flop on ``clk`` and ``axi_clk`` becomes a scan flop (SDFHx1), except the first stage of each synchroniser,
which the flow finds by its instance name in ``fcc_sync``. The project's own odb stage swaps the scan flops in after
the floorplan, and the chains are stitched in placement order after global placement. Chains stay inside their level.
We fix one chain length for the whole design after the first synthesis and derive each level's chain count from its
own flop count, which sets ``BANK_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` in ``fcc_pkg``. The first synthesis
(runs/synthesis.rst) gave 1,396 flops a partition and about 4,890 scan flops at the top, so the chain length is
349: four chains in each partition and 14 at the top, all within 1% of each other. The broadcast relays later took
the top to 6,170 scan flops, so it now has 18 chains of 342 or 343 flops. Clock gates are ICGx1 cells
behind ``fcc_icg`` with SE driven by ``scan_en``.

Shift and capture are timed as separate modes. As "Shift & Capture Timing" (DFT Chapter 12, Section 12.2) explains,
shift on its slow clock makes setup easy and hold the usual failure, because adjacent scan cells are clocked almost
together and any skew between them lets the shifted value race ahead. A slower shift clock does not help, since hold
does not depend on the period. Capture is the functional setup problem at 1.0 GHz.

Lockup latches
--------------

Following the same section, a DLLx1 lockup latch, transparent while its clock is low, sits wherever a chain crosses
from one clock tree to another or leaves its level. The latch moves the launch to the falling edge, which gives the
next flop half a shift period of hold margin against the skew between the trees. In ``fcc`` the latches go where a
top chain passes between the register file's branch and the core tree, and where every chain leaves for its
``scan_out`` pin. A partition chain leaves its partition from its last flop, and its exit latch sits in the west block
beside its ``scan_out`` pin. The return wire of about 1 mm then lies ahead of the latch, where the whole half period
is available for it, and not after it.

Each latch is clocked by a leaf of the tree that clocks the registers around it, and no latch has a branch of its
own. A lockup latch takes the launching flop's clock. An exit latch of a top chain takes the clock of the chain's
last flop, and an exit latch of a partition chain takes the core clock, whose sinks by the west edge the tree gives
to the west tap. The tree then balances the latches with those registers at their rising edges like any other sink.

The timing follows from the latch being open while its clock is low. In shift, at 100 MHz, a bit launched at a
rising edge t passes the latch once it opens at t + 5 ns and is held from the next rising edge, when the latch
closes, until t + 15 ns. The next flop therefore captures it at t + 10 ns with 5 ns less the skew between the two
branches for setup, and holds it for 5 ns plus that skew, so any skew under a few nanoseconds closes. At the
``scan_out`` pin the bit changes half a shift period after the rising edge, and the tester strobes it before the
next rising edge. In capture the chains carry no data that matters, because ``scan_en`` is low, and their paths
through the latches get the shift clock's ten cycles (``constraints/fcc_ports.sdc``, Test). Only hold into a latch
at its closing edge binds, with the same rising edge on both sides.

On the second ECO's database (runs/route-fcc-8.rst, sessions of OpenROAD with its SPEF) these paths read:

.. list-table::
   :header-rows: 1

   * - Path
     - Shift, setup at SS
     - Shift, hold at FF
     - Capture, hold at FF
   * - into a latch (flop to lockup or exit latch)
     - +3,229 ps (``scan_exit_16``)
     - +42.6 ps (``scan_exit_0``)
     - +42.6 ps (``scan_exit_0``)
   * - out of a latch (to the next flop or ``scan_out``)
     - +540.8 ps (``scan_out[0]``)
     - +4,999 ps (``u_regs/s_axi_rdata[7]``)
     - +499.2 ps (``u_regs/s_axi_rdata[7]``)

Sign-off's port skew counts a latch at its opening edge, the fall, and a flop at its rise. Down the west tap's
branch the fall reaches the latches about 70 ps later than the rise, as every stage of the tree passes a falling
edge a few picoseconds slower, so a latch balanced with its registers reads about 70 ps late against the port
registers' mean. Pulling the latches' branch in for this put the core skew over its limit (runs/route-fcc-7.rst).

MBIST
-----

The sequencer at the top runs March C- on the 32 ping macros together and then on the 32 pong macros. Testing one
half at a time keeps the MBIST load below the lookup load for IR drop. The command bus is pipelined into the
partitions like the request path. A collar in each partition muxes every macro's inputs, compares its 64-bit read
data with the expected background and keeps a sticky fail flag. Test mode holds ``ce_in`` and ``we_in`` low after the
BIST mux, with no exception for MBIST. The sequencer and the collars are scan flops, so a scan load could otherwise
enable the macros in capture. MBIST itself runs with ``test_mode`` at 0.

The drain check, which lets the run begin once the lookup pipeline and the fill path are empty, is a register
(``invalidate`` in the sequencer). The tile controller that counts the idle cycles is placed north of the partition
row and the fill path south of it, so a check computed in the same cycle as its use crossed the row twice and missed
setup by 112 ps (runs/route-fcc-7.rst). The register is loaded from the state and idle flags that the next cycle will
have, so it changes no cycle of the design. ``make proof`` proves by induction that it always equals the
combinational check it replaced, and shows the proof failing on a tile controller whose idle flag comes one cycle late.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and four instructions. It runs on ``tck``,
its flops are reset asynchronously by ``trst_n``, and it is not on any chain. It starts MBIST through a request level
that ``trst_n`` clears. The core synchronises the level and starts a run only on its rising edge, so a TAP reset,
which clears the level, never starts a run. The first plan sent a toggle across, which a TAP reset after an odd number
of runs turned into a start.

Protocol models
===============

Allocation, replay, release, swap, fill and tile loss form a protocol, so it is model-checked before its RTL is
written. ``make model`` runs two Murphi models through rumur. In the message model a message that a state does not
expect is an error. The pipeline model steps L0 to L7 cycle by cycle with the tables and only the stalls and bypasses
that this plan states. Both check ownership, data, order and deadlock at the smallest size at which requests collide.
Starvation needs three ports on one sub-bank, so that is the model's size. The findings of the models, the choices
made while writing them and anything the models leave out are recorded here once they have run (not yet run). Each
counterexample becomes a case of the bench run ``test=model_cases``.

Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bank_id``
     - in
     - 3
     - partition number, tied at the top
   * - ``req_valid``
     - in
     - 32
     - a request of port k
   * - ``req_bank``
     - in
     - ``32*BANK_BITS``
     - bank of port k's request, for this partition when ``[2:0]`` equals ``bank_id``
   * - ``req_line``
     - in
     - ``32*LINE_BITS``
     - line of port k's request
   * - ``req_byte``
     - in
     - 96
     - byte of port k's request
   * - ``req_prio``
     - in
     - 5
     - window port P
   * - ``resp_hit``
     - out
     - 32
     - port k's request hit in this partition
   * - ``resp_data``
     - out
     - 256
     - port k's byte, zero without a hit
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous active-low reset
   * - ``read_half``
     - in
     - 1
     - the read half
   * - ``fill_valid``, ``fill_half``
     - in
     - 1, 1
     - a fill word and the half it goes to
   * - ``fill_sub``, ``fill_line``
     - in
     - ``SUB_BITS``, ``LINE_BITS``
     - sub-bank and line of the fill word
   * - ``fill_word``
     - in
     - 64
     - the fill word, written one cycle after the port edge
   * - ``mbist_sel``, ``mbist_half``, ``mbist_ce``, ``mbist_we``, ``mbist_data``, ``mbist_check``, ``mbist_clear``
     - in
     - 1 each
     - MBIST command bus (BIST owns the macros, group under test, enable, write, background bit, compare this
       read, clear the flags)
   * - ``mbist_addr``
     - in
     - 8
     - MBIST macro address
   * - ``mbist_fail``
     - out
     - 8
     - sticky fail flag of each macro
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``BANK_SCAN_CHAINS`` each
     - the partition's chains

The first eight rows sit on the north edge and the rest on the south edge. The MBIST bus is registered at the port,
drives the macros in the next cycle and compares the read data into the sticky flag one cycle later, so the top waits
at least four cycles after its last command before it declares a run done.

Floorplan and clocking
======================

The outline is six times as long as it is tall, with the partitions in one row. The window engines sit along the
north edge, so the lookup ports are there in port order, port 0 at the west and ports 4j to 4j+3 above partition j.
The channel builder and the fill port are at the middle of the south edge, and clock, control and test pins are on the
west edge. The figures below are first figures, fixed at RTL freeze from the synthesized cell area.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Region
     - Size
     - Contents
   * - partition
     - about 129 x 120 um
     - eight macros in two rows of four on the south side, a logic band on the north side
   * - channel between partitions
     - 10 um
     - top-level wires only
   * - north strip
     - about 48 um
     - port stages in port order, broadcast and collection chains, the collection register in the middle
   * - south strip
     - about 24 um
     - fill registers and word select beside each partition, MBIST bus, scan wiring, clock tree
   * - west block
     - about 48 um
     - clock and reset entry, register file, TAP, scan pins and chain exit latches
   * - die
     - about 1,150 x 192 um
     -

The reset pipeline behind the core reset synchroniser and the MBIST sequencer drive every partition and every port
stage, so they are not held in the west block. The placer puts them along the row, where no wire of theirs spans the
whole length in one cycle.

The fill beat's checks (transfer, first beat, in tile), which enable the beat register's clock gate, are held beside
the fill pins in the lower third of the south strip (region ``beat`` of flow/fcc/floorplan.tcl): placed freely they
sat 215 um west of the pins (runs/route-fcc-3.rst). The fill path's word map joins them. The tile controller's
``fill_skew``, which the register file in the west block loads and the word map reads, each path within one ``clk``
period, has a region of its own between the two, in the lower third of the south strip at x = 300 to 380 um (region
``skew``): in the tile controller its path to the word map missed, and beside the word map the register file's path
to it (runs/route-fcc-12.rst, runs/route-fcc-13.rst). A net with pins on both sides of the partition row crosses it in
a channel, since the partitions block the router's layers; the global route stage moves a buffer of such a net into a
channel's column where all its pins lie over one partition (runs/route-fcc-4.rst).

Inside a partition, column s holds sub-bank s, with the ping macro in the north row and the pong macro in the south
row. The macros (16.72 x 42 um each) have all their pins on the left edge in M4, so columns 0 and 2 are mirrored and
each pair of columns faces a common channel of about 20 um. The outer columns stand flush with the core's edges and
the two pairs stand 20.56 um apart. A channel or gap must be at least 14 um wide so that it gets tap cells. The
allocators, collars and write muxes sit in the channels beside the pins. The request and response registers sit
along the north edge, and the byte select fills the band between them and the macros and the gap between the
pairs. Without that gap the byte select's nets from one channel to the other crossed 33 um of macros with no place
for a buffer, and their slew broke the limit after routing (runs/route-fcc_bank-2.rst).

Partitions route up to M6 and the top up to M7, and M8 and M9 carry power. The top's east-west wires can only run in
the strips, because the partitions own M1 to M6 over their area, M7 runs north and south, and M8 is power. The
partition grid is M1 and M2 rails with M5 and M6 straps and supply pins on M6. The top adds M7 straps and an M8 and
M9 mesh fed from bumps at a 50 um pitch, VDD and VSS alternating. M9 is thin, so each bump feeds the mesh at several points along
the M9 straps under its 16 um pad rather than at one.

The core clock enters at the west edge, runs unloaded to the middle of the row and then branches as a balanced tree of
equal wires and equal buffers (one to two to four to eight) to the partitions' ``clk`` pins on their south edges. The
top's own register groups tap the tree at the same depth. A spine fed from one end cannot hold the skew target at the
fast corner, because there its cell delays shrink while the wire delays of ASAP7's single RC set do not, so padding
that balanced it at the slow corner no longer does. Cells are LVT first (flops, clock buffers, ties), with RVT where
slack allows and SLVT only where needed.

Derivations
===========

Partition outline
-----------------

The eight macros cover 8 x 16.72 x 42 = 5,618 um². Two rows of four are 84 um tall, which leaves a logic band of about
36 um in a partition 120 um tall. Across, four macros take 66.9 um and the two pin channels about 40 um, and the
remaining 22 um or so is the gap between the pairs and the edge keep-outs. That gives about 129 x 120 um, or
15,480 um².

At 53% starting utilisation the partition holds 0.53 x 15,480 = 8,204 um² of macros and cells, so 2,586 um² is left
for standard cells. That is 26% of the 9,862 um² outside the macros and, for the estimated 23,000 cells, about
0.11 um² a cell. The synthesized cell area replaces this estimate, and the outline is fixed from it at RTL freeze.

The north edge of a partition carries 840 pins (3 + 32 + 160 + 256 + 96 + 5 + 32 + 256 at four sub-banks, the same
total at two) on 129 um, about three M5 tracks of 48 nm a pin. The south edge carries 116.

Top outline
-----------

Eight partitions and seven channels take 8 x 129 + 7 x 10 = 1,102 um. The height is the partition plus both strips,
120 + 48 + 24 = 192 um, and six times that is 1,152 um, so the die is about 1,150 x 192 um and the west block takes
the remaining 48 um or so. The west block is whatever the 6:1 outline leaves once the partition outline is fixed.

The strips are sized by their wires, not their cells. The top's estimated 14,000 cells, at the partition's average
cell size, take about 1,600 um², under 2% of the 97,000 um² outside the partitions. The first synthesis gave 23,605
cells and 3,200 um² (runs/synthesis.rst), still about 3% of that area.

Fixed outlines
--------------

The outlines were fixed at RTL freeze from the synthesised netlists, and the floorplan scripts derive them by query
from the cell area and the partition's abstract.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Derived from
   * - ``fcc_bank``
     - 131.760 x 122.310 um
     - 127.440 x 117.990 um, 2.16 um in from each edge
     - 2,356 um² of cells and 5,618 um² of macros at 53.0% starting utilisation
   * - ``fcc``
     - 1,166.400 x 194.400 um (6.00:1)
     - the die less one row at the north and south edges
     - partition pitch 141.696 um (channels of 9.936 um), south strip 23.76 um, north strip 48.33 um, west block
       42.768 um

Strip heights
-------------

The top's east-west wires use M4 (48 nm pitch) and M6 (64 nm pitch) in the strips. We plan on half of those tracks,
so a strip of height h carries about h/2 x (1/0.048 + 1/0.064) = 18.2 h wires for h in um.

.. list-table::
   :header-rows: 1
   :widths: 16 52 14 18

   * - Strip
     - Wires at the widest point
     - Count
     - Height needed
   * - north
     - 32 ports x (17 request bits + 9 response bits) = 832, window port 5, SKEW 10, top scan chains and lookup
       control about 20
     - about 870
     - 48 um (875 wires)
   * - south, west end
     - fill beat 256 (a partition's word can come from any lane), 56 fail flags and 84 scan wires of partitions 1 to
       7, MBIST bus 15, resets, fill and test control about 20
     - about 430
     - 24 um (437 wires)

A request is 17 bits at both sizes, 1 + 5 + 8 + 3 bits of valid, bank, line and byte at four sub-banks and
1 + 4 + 9 + 3 at two. The margins are thin, so the global route of the top decides the strip heights at RTL
freeze.

I/O budgets
-----------

The top's port budgets are the specification's. Each leaves the rest of the period, less 3% setup uncertainty, for
the path between the pin and its register, which sits beside the pin.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Ports
     - Period
     - Outside
     - Inside, after uncertainty
   * - lookup, in and out
     - 1.0 ns
     - 400 ps
     - 570 ps
   * - fill
     - 1.0 ns
     - 350 ps
     - 620 ps
   * - AXI4-Lite
     - 2.0 ns
     - 1.0 ns
     - 940 ps
   * - TAP
     - 40 ns
     - 16 ns
     - 22.8 ns
   * - scan, in shift
     - 10 ns
     - 4 ns
     - 5.7 ns

Sign-off counts each budget from the mean clock arrival at the registers that it sees: with the partitions' views,
the top's own registers. Flat timing of both levels counts the partitions' registers too, and they lie behind the
point that the tree balances each partition's clock pin to (the middle of its shortest and longest clock path), by
34 ps at SS and 19.5 ps at FF on the signed-off partition, so the flat mean comes earlier. The flow holds every
lookup, fill and scan port to whichever of the two means is the harder for it, from the count and mean latency of
the partition's registers that its view stage writes (``flat_port_budgets`` in ``flow/fcc/timing.tcl``;
runs/route-fcc-9.rst).

The partition's ports split each one-cycle path between the top and the partition. The top's share below is the
input or output delay in the partition's own constraints, measured from the partition's clock at its registers.
Minimum delays are 50 ps, the launching flop's clock-to-output, for hold. In shift, ``scan_in`` and ``scan_out``
take 40% of the shift period and ``scan_en`` is free and timed as an input.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Partition ports
     - Top's share
     - Partition's share
     - Path
   * - ``req_*``
     - 650 ps
     - 320 ps
     - broadcast from L1 over up to about 1 mm, then into L2
   * - ``read_half``, ``rst_n``, MBIST bus
     - 650 ps
     - 320 ps
     - from the top's registers to the partition's port registers
   * - ``fill_*``
     - 500 ps
     - 470 ps
     - from the fill register beside the partition
   * - ``resp_*``, ``mbist_fail``
     - 700 ps
     - 270 ps
     - from L5 to the pin, then along the collection chain into L6 in the middle of the row

Each row adds up to 970 ps, the period less the setup uncertainty.

Latency
-------

The pipeline first had eight registers from pin to pin, so an answer came in cycle t+8, two cycles under the bound of
10. The two spare cycles were kept for a relay register on the broadcast or the collection wire, the two paths that
span the row, since using one changes the latency at the ports and so the interface. The broadcast took one after
the top's global route (runs/route-fcc.rst): an answer now comes in cycle t+9, one cycle under the bound. The relay
has a copy above the middle of each half of the row, each driving its four partitions, so that L1 to R spans at most
about two thirds of the row with the whole cycle, and R to a partition pin about a third with the top's 650 ps share.
A single copy in the middle of the row would drive the partitions at both ends over half the row each within the
650 ps, which the global route's figure of about 1.1 ps a micron on these nets did not leave room for. The one-cycle paths were estimated
before synthesis at the slow corner as follows, each against 970 ps. The broadcast estimate leaves about 20 ps of the
top's 650 ps share, and the collection estimate takes all of its 700 ps, so these two are the first candidates for a
relay register if the measured figures miss.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Path
     - Estimate
     - Measured
     - Run
   * - broadcast, L1 to partition pin
     - about 630 ps
     - -5.1 ps of slack to partition 0
     - runs/placement-fcc.rst
   * - allocation, L2 to L3
     - about 820 ps
     - met; the partition's worst path, +27.2 ps, is elsewhere
     - runs/placement-fcc_bank.rst
   * - SRAM read and byte select, L4 to L5
     - about 640 ps
     - met, as above
     - runs/placement-fcc_bank.rst
   * - collection, partition pin to L6
     - about 700 ps (OR beside each port)
     - +382.8 ps of slack from partition 7, +390.9 ps from partition 0 (chains)
     - runs/placement-fcc.rst
   * - collection, L6 to L7
     - none (no such leg before the chains)
     - +351.4 ps of slack
     - runs/placement-fcc.rst

Throughput
----------

On random addresses each of the 32 ports presents a request every cycle, replays included. A bank with at least one
request serves one word, and on random addresses two requests to one bank share a line only rarely (one chance in
250 at four sub-banks). The expected number of lookups served a cycle is therefore the expected number of distinct
banks hit:

- at 32 banks, 32 x (1 - (31/32)^32) = 20.4, against the 18 required,
- at 16 banks, 16 x (1 - (15/16)^32) = 14.0.

Replays are random too, so they do not change this figure to first order. The peak is 32, reached when the 32
requests fall in 32 different banks (for example 32 consecutive words at SKEW 0) or all ask for one word.

MBIST cycles
------------

March C- takes 10 operations an address, so 10 x 256 = 2,560 cycles a group and 5,120 for both halves. The drain
before the run, the command pipeline into the partitions and the wait of at least four cycles after the last
command bring a run to about 5,200 core cycles, against the 12,000 allowed. The bench counts from the TAP's
Update-DR edge to ``fill_ready`` rising, which the interface bounds at 5,145 cycles.

Starting and reading a run through the TAP adds its own time. From Run-Test/Idle an instruction scan takes 10 ``tck``
cycles and a data scan of n bits n + 5. A start is an instruction scan and a 1-bit data scan (16 cycles), and a full
read is an instruction scan and the 67-bit status scan (82 cycles). At 40 core cycles a ``tck`` cycle these 98 cycles
are 3,920 core cycles, so a start, a run and one read take about 9,100 core cycles, still within the 12,000.

IR drop
-------

The limit of 3% on each rail is split between the levels, because a partition's cells see the top's drop at the
partition's supply pins plus the partition's own drop. We give 2.5% to the top and 0.5% to the partition. The
partition's own drop is small because its supply pins cover its whole M6 area, so its current travels only down
through its own layers.

The limit holds at 1.25 times the heaviest of four loads, with each active SRAM taken at 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 20

   * - Load
     - Active SRAMs
     - SRAM power
     - At 1.25 times
   * - random lookup
     - up to 36 (one read in each of 32 sub-banks, four fill writes)
     - 108 mW
     - 135 mW
   * - MBIST
     - 32 (one half)
     - 96 mW
     - 120 mW
   * - shift
     - none, ``test_mode`` holds the enables low
     - 0
     - 0
   * - capture
     - none, for the same reason
     - 0
     - 0

Per partition, random lookup keeps at most five macros active (four reads and one fill write), 15 mW on 15,480 um²,
which is 0.97 W/mm² and 1.21 W/mm² at 1.25 times before any logic power. MBIST keeps four active in each partition.

The logic power of each mode comes from simulation activity. For lookup it is the workload run (``test=workload``),
for MBIST the run ``test=mbist``, and for shift and capture the scan shift simulation. Shift is a candidate for the
heaviest load. "DFT Scan Shift Current for IR Drop Analysis" points out that during shift the scan flops still drive
the logic behind them, so the combinational logic toggles along with the flops. That article is concerned with
instantaneous current near the clock edge. Our check is static and uses each mode's average power, in which the
slower shift clock counts, but we run shift rather than assume it light, and the IR runs decide which mode is
heaviest.

Figures from runs
=================

Cell counts, timing and power come from the runs recorded in ``runs/``, and each figure below names its run when it
is filled in. Figures not yet measured say so. Bench figures come from ``signoff run --only bench`` on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - Estimate or limit
     - Measured
     - Run
   * - partition cells
     - about 23,000, at most 46,000
     - 20,480 (synthesis)
     - runs/synthesis.rst
   * - top cells
     - about 14,000 planned, corrected to about 23,600 after synthesis; at most 28,000
     - 23,605 (synthesis)
     - runs/synthesis.rst
   * - partition flops
     - about 1,600 to 1,800
     - 1,396
     - runs/synthesis.rst
   * - top flops
     - about 4,700
     - 4,918
     - runs/synthesis.rst
   * - chain length, longest and shortest
     - at most 400, shortest within 5%
     - not yet run
     -
   * - partition standard cell area
     - about 2,590 um²
     - not yet run
     -
   * - SLVT share of cells
     - at most 28%
     - 25.7% (partition, placed)
     - runs/placement-fcc_bank.rst
   * - hold buffer area
     - under 10% of cell area
     - not yet run
     -
   * - worst setup slack, each mode and level
     - at least 0
     - not yet run
     -
   * - worst hold slack, SS and FF, each mode and level
     - at least 0
     - not yet run
     -
   * - core skew, flat, SS and FF
     - at most 100 ps
     - not yet run
     -
   * - global route overflow of the top
     - none
     - not yet run
     -
   * - lookups a cycle, random
     - at least 18, expected 20.4
     - 20.21
     - bench ``test=workload``
   * - lookups a cycle, peak
     - 32
     - 32
     - bench ``test=merge``
   * - MBIST run, core cycles
     - about 5,200, at most 12,000
     - 5,144 (RTL)
     - bench ``test=mbist``
   * - static IR drop, top, heaviest mode
     - at most 2.5%
     - not yet run
     -
   * - static IR drop, partition, heaviest mode
     - at most 0.5%
     - not yet run
     -
