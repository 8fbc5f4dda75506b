====================
Interface of ``fcc``
====================

``fcc`` is the feature-channel lookup cache of the pedestrian-detection SoC. It stores two tiles of detector
features in 64 SRAMs. The 32 window engines read one tile through 32 lookup ports while the channel builder writes
the next tile through the fill port, and the halves change roles when the engines release the first tile. This page
specifies what is seen at the ports and registers of ``fcc``, fully enough to write a testbench and a reference
model from it. Why the design is built this way, and how it is placed, is in the plan (``doc/plan.rst``).

Conventions
===========

Inputs are sampled at rising edges of their clock. We number the edges of ``clk`` E\ :sub:`0`, E\ :sub:`1`, and so
on. A signal presented in cycle t is stable at edge E\ :sub:`t`. A registered output "in cycle t" changed after
E\ :sub:`t-1` and is sampled by its receiver at E\ :sub:`t`. Port k of a packed bus with W bits a port occupies bits
``[W*k +: W]``.

The sizing parameter ``SUB_BANKS`` in ``fcc_pkg`` is 4 in the planned design and may be 2. ``B`` below is the number
of banks, ``8 * SUB_BANKS`` (32 at four sub-banks, 16 at two). ``SCAN_PORTS`` is
``TOP_SCAN_CHAINS + 8 * BANK_SCAN_CHAINS`` (50, with 18 chains at the top and 4 in each partition, derived from each level's flop count with the chain
length of 349 fixed at the first synthesis).

A tile is 10 channels of 80 x 80 cells, one byte a cell. A word holds eight adjacent cells of one row of one
channel, so a row is 10 words and a tile is 8,000 words. The 64 macros sit in eight partitions, eight macros each.
Macros 0 to 3 of every partition form the ping half and macros 4 to 7 the pong half. At any time one half is the
read half and the other the fill half.

Ports
=====

Every port of ``fcc`` is listed below. The clock column names the clock at whose rising edge an input is sampled or
after whose rising edge an output changes. The edge column gives the side of the die.

Lookup ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``lk_req_valid``
     - in
     - 32
     - ``clk``
     - north
     - port k presents a request
   * - ``lk_req_addr``
     - in
     - 576
     - ``clk``
     - north
     - 18 bits a port: channel ``[17:14]``, row ``[13:7]``, column ``[6:0]``
   * - ``lk_req_tag``
     - in
     - 192
     - ``clk``
     - north
     - 6 bits a port, returned with the answer
   * - ``lk_ready``
     - out
     - 1
     - ``clk``
     - north
     - requests are accepted in this cycle (registered)
   * - ``lk_release``
     - in
     - 1
     - ``clk``
     - north
     - pulse when the engines are done with the readable tile
   * - ``lk_resp_valid``
     - out
     - 32
     - ``clk``
     - north
     - port k receives an answer
   * - ``lk_resp_retry``
     - out
     - 32
     - ``clk``
     - north
     - the answer is a retry (0 when not valid)
   * - ``lk_resp_data``
     - out
     - 256
     - ``clk``
     - north
     - 8 bits a port, the value of a hit (0 for a retry and when not valid)
   * - ``lk_resp_tag``
     - out
     - 192
     - ``clk``
     - north
     - the request's tag when valid, 0 otherwise
   * - ``lk_tile_lost``
     - out
     - 1
     - ``clk``
     - north
     - level, see `Tile loss`_

Fill port
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - south
     - the builder presents a beat
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - south
     - a beat can be taken in this cycle (registered)
   * - ``fill_first``
     - in
     - 1
     - ``clk``
     - south
     - this beat is beat 0 of a tile
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - south
     - this beat is the last of a tile
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - south
     - four words, word 0 of the beat in ``[63:0]``
   * - ``fill_tile_lost``
     - out
     - 1
     - ``clk``
     - south
     - the same level as ``lk_tile_lost``

Register port
-------------

All AXI4-Lite signals are sampled and driven on ``axi_clk``, on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - byte address, bits ``[1:0]`` ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - byte address, bits ``[1:0]`` ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - always OKAY

Clocks, resets, TAP and test
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 8 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronised to ``clk``
     - west
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - register clock, ``clk`` divided by two, edges aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - synchronised to ``axi_clk``
     - west
     - register reset, active low
   * - ``tck``
     - in
     - 1
     -
     - west
     - TAP clock, asynchronous to ``clk`` and ``axi_clk``
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck`` rising
     - west
     - IEEE 1149.1 mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - west
     - IEEE 1149.1 data out
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - west
     - TAP reset, active low
   * - ``scan_in``
     - in
     - ``SCAN_PORTS``
     - ``clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_PORTS``
     - ``clk``
     - west
     - scan chain outputs (low until the chains are stitched)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - scan test mode

Scan port bits ``[TOP_SCAN_CHAINS-1:0]`` are the top level's own chains. Bit
``TOP_SCAN_CHAINS + BANK_SCAN_CHAINS*p + i`` is chain i of partition p.

Lookups
=======

Acceptance and answers
----------------------

A request of port k presented in cycle t, with ``lk_req_valid[k]`` and ``lk_ready`` both high in that cycle, is
accepted at E\ :sub:`t`. Its answer is on the ``lk_resp_*`` bits of port k in cycle t+9, whatever the load. Requests
presented while ``lk_ready`` is low are ignored and get no answer.

Every accepted request gets exactly one answer, a hit or a retry. In each cycle the ``lk_resp_*`` bits of a port
show one of these:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 22 34

   * - Answer
     - ``valid``
     - ``retry``
     - ``data``
     - ``tag``
   * - hit
     - 1
     - 0
     - the cell's value
     - the request's tag
   * - retry
     - 1
     - 1
     - 0
     - the request's tag
   * - no answer
     - 0
     - 0
     - 0
     - 0

A retry means that the request lost arbitration for its sub-bank. The engine replays it by presenting the same
address again. The cache does not tell a replay from a new request.

Address map
-----------

The 18-bit lookup address holds channel ``c = addr[17:14]``, row ``r = addr[13:7]`` and column
``col = addr[6:0]``. A lookup with ``c >= 10``, ``r >= 80`` or ``col >= 80`` is out of range. It uses no bank
and is answered as a hit with value 0.

An address in range is mapped as follows, with the SKEW value that was latched with the readable tile (see `Fill
rules`_). ``cs = SKEW[4:0]`` is the channel step and ``gs = SKEW[9:5]`` the group step.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Quantity
     - Formula
     - Range at B = 32
   * - word in channel
     - ``n = 10*r + col/8``
     - 0 to 799
   * - byte in word
     - ``byte = col % 8``
     - 0 to 7
   * - group
     - ``g = n / B``
     - 0 to 24
   * - rotation
     - ``rot = (c*cs + g*gs) mod B``
     - 0 to 31
   * - bank
     - ``bank = (n + rot) mod B``
     - 0 to 31
   * - line
     - ``line = (800/B)*c + g``
     - 0 to 249
   * - partition
     - ``bank mod 8`` (``bank[2:0]``)
     - 0 to 7
   * - sub-bank
     - ``bank / 8``
     - 0 to 3

At B = 16 the group runs to 49, the line to 499 and the sub-bank to 1. Inside a partition the word is held by macro
``m = 4*h + j`` at macro address ``line[7:0]``, where h is the half that holds the tile (0 ping, 1 pong). At four
sub-banks j is the sub-bank. At two sub-banks ``j = 2*sub-bank + line[8]``.

The value of a hit is the cell (c, r, col) of the readable tile. In terms of the fill stream it is taken from global
word ``W = 800*c + n``, which arrives in beat ``W/4`` in lane ``W%4``, so the value is bits
``[64*lane + 8*byte +: 8]`` of that beat's ``fill_data``.

Worked example
~~~~~~~~~~~~~~

Take channel 3, row 17, column 45. The address is ``{4'd3, 7'd17, 7'd45}`` = ``18'h0C8AD``. Then
``n = 170 + 5 = 175`` and ``byte = 5``. With the nonzero SKEW we use channel step 3 and group step 7, so
``SKEW = 10'h0E3``.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Quantity
     - B = 32, SKEW 0
     - B = 32, SKEW ``0E3``
     - B = 16, SKEW 0
     - B = 16, SKEW ``0E3``
   * - g
     - 175 / 32 = 5
     - 5
     - 175 / 16 = 10
     - 10
   * - rot
     - 0
     - (9 + 35) mod 32 = 12
     - 0
     - (9 + 70) mod 16 = 15
   * - bank
     - 175 mod 32 = 15
     - 187 mod 32 = 27
     - 175 mod 16 = 15
     - 190 mod 16 = 14
   * - line
     - 25*3 + 5 = 80
     - 80
     - 50*3 + 10 = 160
     - 160
   * - partition
     - 7
     - 3
     - 7
     - 6
   * - sub-bank
     - 1
     - 3
     - 1
     - 1
   * - macro j, address
     - 1, 80
     - 3, 80
     - 2, 160
     - 2, 160

If the tile sits in the pong half, the first column means macro 5 of partition 7 at address 80. In every case the
word is ``W = 2400 + 175 = 2575``, which the builder sends in beat 643, lane 3, so the value is bits ``[239:232]`` of
that beat.

Allocation and merge
--------------------

Each sub-bank reads one word a cycle. Among the requests accepted in one cycle that map to bank b, one wins. Every
request to b whose line equals the winner's line is a hit (a merge), and every other request to b is answered with a
retry. Requests to different banks never affect one another, and each merged port receives its own byte.

The winner is found from the priority window. Let a be the number of ``clk`` edges from the first edge at which the
``rst_n`` pin is sampled high after the most recent core reset (a = 0 at that edge) to the edge E\ :sub:`t` that
accepts the requests. The window port is ``P = (a / 32) mod 32``, the same for every sub-bank. The winner for bank b
is the first port in the order P, P+1, ..., P+31 (mod 32) that has a request to b.

Every port is first in this order for 32 consecutive cycles out of every 1,024. A request whose every replay is
presented no later than 32 cycles after the cycle in which the attempt it replays was accepted (23 cycles after that
retry arrives) is served by an attempt accepted at most 1,023 cycles after its first attempt, as long as
``lk_ready`` stays high.

Example of one allocation cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six ports present requests in cycle t, SKEW is 0, B = 32 and the accepting edge has a = 5,100, so
``P = 159 mod 32 = 31`` and the order is 31, 0, 1, 2, and so on.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 10 40

   * - Port
     - (c, r, col)
     - bank
     - line
     - byte
     - answer in cycle t+9
   * - 31
     - (3, 20, 60)
     - 15
     - 81
     - 4
     - hit, value of (3, 20, 60), the winner of bank 15
   * - 5
     - (3, 20, 57)
     - 15
     - 81
     - 1
     - hit, value of (3, 20, 57), merged with port 31
   * - 2
     - (3, 17, 45)
     - 15
     - 80
     - 5
     - retry
   * - 12
     - (3, 17, 40)
     - 15
     - 80
     - 0
     - retry
   * - 7
     - (0, 0, 32)
     - 4
     - 0
     - 0
     - hit, alone on bank 4
   * - 9
     - (0, 90, 0)
     -
     -
     -
     - hit, value 0 (out of range)

The other 26 ports get no answer. Had the same requests been accepted at a = 5,130, P would be 0, port 2 would be
first in order, line 80 would win and ports 2 and 12 would hit while ports 31 and 5 retried.

Ready and release
-----------------

``lk_ready`` is high only while all of these hold:

- a readable tile exists,
- no release is pending,
- no swap is running,
- no MBIST run is active,
- core reset has left the top level and every partition.

The engines pulse ``lk_release`` when they are done with the readable tile. It is taken only in a cycle in which
``lk_ready`` is high. At that edge the readable tile becomes released and ``lk_ready`` is low from the next cycle. A
``lk_release`` while ``lk_ready`` is low is ignored. A request presented in the release cycle itself is accepted and
answered from the released tile. A retry answered after the release cycle and before the swap sets the sticky bit
STATUS.release_error.

Tile loss
---------

``lk_tile_lost`` and ``fill_tile_lost`` carry one internal level, tile_lost. Its reset value is 1, so it is high
during core reset, and it rises when an MBIST run invalidates both halves. It falls at the edge that takes the next
beat 0 (see `Fill rules`_). A rise means that both tiles are gone. The engines then drop every outstanding lookup
and replay and every answer that arrives while the level is high, and the builder restarts from beat 0 of the oldest
tile that the engines have not released.

Fill
====

Beats and tiles
---------------

A beat transfers at an edge at which ``fill_valid`` and ``fill_ready`` are both high. The cache places no rule on
``fill_valid``, ``fill_first``, ``fill_last`` or ``fill_data`` in cycles with ``fill_ready`` low. A beat holds four
consecutive words in channel, row, column order, word 0 in ``fill_data[63:0]`` and the cell with the lowest column of
a word in its bits ``[7:0]``. A tile is 2,000 beats, numbered 0 to 1,999. Beat 0 holds row 0, columns 0 to 31 of
channel 0. Beat 1,999 holds row 79, columns 48 to 79 of channel 9. The four words of a beat always land in four
different partitions.

Fill rules
----------

After core reset and after an MBIST run the port waits for ``fill_first``. While it waits, it discards every beat
without ``fill_first``, and such a beat sets no error. A complete tile returns the port to waiting. The table gives
the outcome of each beat taken.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Beat taken
     - Outcome
   * - ``fill_first`` without ``fill_last``, while waiting
     - The beat is beat 0 of a new tile. SKEW is latched with the tile and tile_lost falls.
   * - ``fill_first`` without ``fill_last``, in mid-tile
     - The beat is beat 0 of a new tile and SKEW is latched. STATUS.fill_error is set. The restarted tile is valid
       if it completes correctly.
   * - neither flag, beats 1 to 1,998
     - The words are written to the fill half.
   * - ``fill_last`` on beat 1,999
     - The tile is complete and the fill half becomes valid. ``fill_ready`` is low from the next cycle until the
       swap.
   * - ``fill_last`` on beats 1 to 1,998, or beat 1,999 without ``fill_last``
     - STATUS.fill_error is set and the fill half is invalid. The port waits for ``fill_first`` with
       ``fill_ready`` still high.
   * - ``fill_first`` and ``fill_last`` together
     - The beat starts a tile as any ``fill_first`` does, so SKEW is latched and tile_lost falls. The tile ends at
       once: STATUS.fill_error is set, the fill half is invalid and the port waits for ``fill_first``.
   * - any beat without ``fill_first``, while waiting
     - The beat is discarded.

The SKEW latched at beat 0 stays with the tile when it becomes readable. A later write of SKEW changes only tiles
whose beat 0 comes after it.

Fill ready
----------

``fill_ready`` is high only while all of these hold:

- core reset has left the top level and every partition,
- no MBIST run is active,
- CTRL.fill_enable is 1,
- the fill half is not holding a complete tile that waits for the swap.

The delay from a write of CTRL.fill_enable to the change of ``fill_ready`` is not fixed. A beat is taken exactly at
the edges at which both ``fill_valid`` and ``fill_ready`` are high.

Swap
====

When the fill half holds a complete tile and either no tile is readable or the readable one is released, the cache
swaps the halves. It stops taking lookups and beats, waits until the lookup pipeline and the fill path hold nothing,
flips the read half and the fill half, and makes the new tile readable with its latched SKEW. ``lk_ready`` then rises,
and ``fill_ready`` rises in a later cycle. The duration of a swap is not fixed. A lookup accepted before the swap reads
the old tile and a lookup accepted after it reads the new one.

Registers
=========

The register file runs on ``axi_clk``, and its ready outputs are registered. When ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high at an edge and no write response is pending, ``s_axi_awready`` and ``s_axi_wready``
rise together for the next cycle, and the write is taken at the end of that cycle. Both valids must stay high until
then, as AXI requires, so a master that raises only one of the two valids waits. ``s_axi_bvalid`` follows in a later
cycle and stays high until ``s_axi_bready``. Reads work the same way: ``s_axi_arready`` is high for the cycle after
an edge that sees ``s_axi_arvalid`` high with no read response pending, and the read is taken at the end of that
cycle. ``s_axi_rvalid`` and the data follow in a later cycle and stay until ``s_axi_rready``. A response still
counts as pending at the edge that completes its handshake, so the next transfer on that channel is taken at the
second ``axi_clk`` edge after it at the earliest. A write or read is therefore taken at the second ``axi_clk`` edge of its request at the earliest. The ready outputs are registered
because the 1.0 ns budgets on both sides of the port leave no time for a path from a valid to a ready. Both responses are OKAY. ``s_axi_wstrb`` selects the bytes written (SKEW[9:8] are in byte 1).

Address bits ``[11:2]`` are decoded. Unmapped addresses read 0 and ignore writes. Unused bits of mapped registers
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 18 48

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - ``0x000``
     - ID
     - RO
     - ``32'h0FCC_0100``
     -
   * - ``0x004``
     - CTRL
     - RW
     - ``32'h0000_0001``
     - ``[0]`` fill_enable
   * - ``0x008``
     - SKEW
     - RW
     - ``32'h0000_0000``
     - ``[4:0]`` channel step, ``[9:5]`` group step
   * - ``0x00C``
     - STATUS
     - see below
     - ``32'h0000_0080`` out of reset with no tile
     - see below

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 10 62

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - fill_error
     - W1C
     - sticky, set by a misplaced ``fill_first`` or ``fill_last`` (see `Fill rules`_)
   * - 1
     - release_error
     - W1C
     - sticky, set by a retry answered while the readable tile is released
   * - 2
     - core_in_reset
     - RO
     - core reset has not yet left the top level and every partition
   * - 3
     - read_valid
     - RO
     - a readable tile exists
   * - 4
     - read_half
     - RO
     - the read half, 0 ping and 1 pong (0 after core reset, unchanged by an MBIST run)
   * - 5
     - fill_complete
     - RO
     - the fill half holds a complete tile that waits for the swap
   * - 6
     - mbist_running
     - RO
     - an MBIST run is active
   * - 7
     - tile_lost
     - RO
     - the tile_lost level

The STATUS bits live in the ``clk`` domain. A sticky bit is set by its event and cleared by writing 1 to it. If the
event and the clearing write fall on one edge, the bit stays set. The event of fill_error is the edge that takes the
faulty beat, and that of release_error is edge E\ :sub:`y+2` for a retry answered in cycle y. Core reset clears the sticky bits and
``axi_rst_n`` does not. During core reset STATUS reads ``32'h0000_0084``. While the cache serves a tile from the pong
half with the next tile complete, it reads ``32'h0000_0038``.

A read returns the register's value at the edge that takes it. A read and a write of one register taken in the same
cycle therefore return the value from before the write.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its capture value is ``4'b0001`` and Test-Logic-Reset
selects IDCODE. Shifting is least significant bit first. ``tdo`` changes on the falling edge of ``tck`` and is 0
outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - ``4'b0001``
     - 32
     - captures ``32'h1FCC_0001``
   * - MBIST_CTRL
     - ``4'b1000``
     - 1
     - the MBIST start request level, which capture loads and update sets
   * - MBIST_STATUS
     - ``4'b1001``
     - 67
     - capture only: ``[0]`` running, ``[1]`` done, ``[2]`` core_in_reset, ``[66:3]`` fail flags
   * - BYPASS
     - ``4'b1111`` and every other code
     - 1
     - bypass

Fail flag ``8*p + m`` (MBIST_STATUS bit ``3 + 8*p + m``) belongs to macro m of partition p. For example, bit 49 is
macro 6 of partition 5, which is pong sub-bank 2 at four sub-banks.

The start request is a level in the ``tck`` domain. ``trst_n`` clears it, and Test-Logic-Reset reached through
``tms`` leaves it as it is. The core side synchronises the level and starts a run on its rising edge only while core
reset is over and no run is active. A rising edge during core reset or during a run is dropped, and a level that is
still high when core reset ends starts nothing. To start a run again, shift 0 and then 1 into MBIST_CTRL.

The fail flags are final once done is 1. Bits captured while a run is active can be from either side of a change.

MBIST
=====

A run tests all 64 macros with March C-. It proceeds as follows.

#. ``lk_ready`` and ``fill_ready`` fall in the same cycle. Counted as a run is counted (below), both are low after
   edge 4, or after edge 5 when the synchroniser takes the request one edge late. Lookups accepted before
   ``lk_ready`` fell are answered normally.
#. The sequencer waits until the lookup pipeline and the fill path are empty.
#. Both halves become invalid, tile_lost rises, the fill port waits for ``fill_first``, and done and the fail flags
   clear. STATUS.mbist_running and MBIST_STATUS running are 1 from the start of the run.
#. March C- runs on the 32 ping macros together (macros 0 to 3 of every partition) and then on the 32 pong macros
   (4 to 7). Its elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0, with one operation a cycle
   over addresses 0 to 255. Backgrounds are solid, all zeros or all ones. A read whose 64 bits differ from the
   expected background sets the macro's fail flag.
#. Running falls and done rises. ``fill_ready`` rises in the next cycle if CTRL.fill_enable is 1, and the fill port
   waits for ``fill_first``. ``lk_ready`` stays low until a tile has been filled and swapped in.

The March operations take exactly 5,120 ``clk`` cycles, 2,560 for each half. With synchronisation and drain, a run
takes at most 5,145 cycles from the Update-DR edge to ``fill_ready`` rising, whatever the ``tck`` period. That is,
counting the rising edges of ``clk`` after the falling edge of ``tck`` in Update-DR that raises the start request,
``fill_ready`` is high after edge 5,145 at the latest when CTRL.fill_enable is 1. The start level changes at that
falling edge and reaches the sequencer after edge 2, which starts the run at edge 3. A lookup accepted at edge 4,
the last one, leaves the pipeline empty for the invalidate at edge 14. The clear cycle ends at edge 15, the March
operations take edges 16 to 5,135, and done rises at edge 5,143 after eight more cycles, so ``fill_ready`` is high
after edge 5,144. The request is asynchronous to ``clk``, so one edge is added for a synchroniser that takes it late.

The run destroys both tiles. Core reset aborts a run and clears running, done and the fail flags. ``trst_n`` does
not stop a run, and its status stays readable. MBIST needs ``test_mode`` at 0, because test mode holds the macro
enables low.

Resets
======

Each clock domain has its own reset. ``rst_n`` and ``axi_rst_n`` are synchronised inside ``fcc`` and act through
synchronous resets, so their clocks must run while they are low. Each must stay low for at least 16 cycles of its
clock. ``trst_n`` acts asynchronously and ``tck`` may be stopped while it is low.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Hits are forced off, and every lookup in flight is answered as a retry in its own cycle. Both halves become
       invalid, tile_lost is 1, the fill port waits for ``fill_first``, an MBIST run aborts, the sticky STATUS bits
       clear and the window counter restarts. ``lk_ready`` and ``fill_ready`` stay low until the reset has left every
       partition, and ``lk_ready`` then waits for a readable tile. CTRL, SKEW and the TAP are unaffected, and AXI
       accesses go on.
   * - ``axi_rst_n``
     - The registers return to their reset values and no AXI channel is ready while the reset lasts. A transfer
       taken but not yet answered is lost, and a write taken at the edge at which the reset acts has no effect.
       Lookups and fills go on, and every stored tile keeps the SKEW latched with it. The next beat 0 latches the
       SKEW reset value unless SKEW is written again, and CTRL.fill_enable is 1 again. The reset acts at the third
       ``axi_clk`` edge that samples ``axi_rst_n`` low (the first in test mode), so a beat 0 taken at that edge or
       earlier latches the SKEW from before the reset.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the MBIST start level is cleared, which starts
       nothing. A running MBIST goes on and its status stays readable. Lookups, fills and registers are unaffected.

Core reset in mid-transfer
--------------------------

Let E\ :sub:`r` be the first edge at which ``rst_n`` is sampled low. Answers in cycles r+1 to r+3 may still be hits
of the readable tile. Every later answer of a lookup accepted before the reset is a retry, out-of-range lookups
included. Requests accepted in cycles r+1 to r+3 are answered like every other lookup in flight. ``fill_ready`` is low from
cycle r+3 and ``lk_ready`` from cycle r+4, and tile_lost is high from cycle r+4. Beats taken in cycles r+1 and r+2 are
discarded with the tile. A beat 0 among them lowers tile_lost, which rises again in cycle r+4, so the builder sees
the loss as after any reset.
A release or a swap in progress is dropped with both halves. STATUS.core_in_reset and MBIST_STATUS core_in_reset
are 1 until the reset has left every partition.

After the reset ends, the first edge that samples ``rst_n`` high has a = 0. With CTRL.fill_enable at 1 and no MBIST
start, ``fill_ready`` is high from cycle 12, so the first beat can be taken at the edge with a = 12 (two edges
earlier in test mode). A lookup presented in the first cycles after that is ignored, because ``lk_ready`` is low. The first beat that ``fill_ready`` admits is taken, and it starts
a tile only if it carries ``fill_first``. AXI accesses are served throughout the reset and after it.

Register reset and TAP reset in mid-transfer
--------------------------------------------

An AXI access presented in the first cycle after ``axi_rst_n`` has left the register file is taken as usual. A TAP
scan in progress when ``trst_n`` falls is abandoned, and the first ``tck`` edge after ``trst_n`` rises moves the TAP
out of Test-Logic-Reset according to ``tms``.

Test mode
=========

``test_mode`` and ``scan_en`` are 0 in functional operation and during MBIST. With ``test_mode`` at 1:

- the register file is clocked by ``clk``,
- the synchronised resets are replaced by the ``rst_n`` and ``axi_rst_n`` pins, so the tester controls them,
- the SRAM enables are held low whatever drives them, so MBIST is meaningless,
- the clock gates are open while ``scan_en`` is 1.

In test mode ``scan_en`` at 1 shifts every scan chain by one bit at each ``clk`` edge, from ``scan_in`` towards
``scan_out``. The TAP is not on any chain.

While ``test_mode`` is 1 the SRAMs are neither read nor written, because ``test_mode`` alone forces their enables
low. The fill port still takes beats and applies the fill rules, but the words of those beats are lost, so the fill
half keeps the words it held. A lookup accepted while ``test_mode`` is 1 is answered as usual, with its hit or
retry, tag and timing, but the value of a hit is not specified. ``test_mode`` is meant to stay constant in
functional use. A change of ``test_mode`` while lookups, beats or an MBIST run are in flight is outside this
specification, apart from this rule.

Because the reset synchroniser is bypassed, a core reset released while ``test_mode`` is 1 takes effect two edges
earlier than in functional operation. The priority window then runs two edges ahead, so the window port is
``P = ((a + 2) / 32) mod 32``, with a counted as in `Allocation and merge`_ from the first edge that samples ``rst_n`` high.

The bypassed core reset reaches registers along the whole row in one cycle, so in test mode ``rst_n`` is timed
at the shift rate only. A test-mode core reset is applied with ``scan_en`` at 0 and ``clk`` no faster than the
shift clock, for the 16 cycles that a reset needs, and ``rst_n`` stays high through at-speed capture pulses.
``axi_rst_n`` has no such limit.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - two ports, one word, one cycle
     - Both hit if that word's line wins its sub-bank, and both retry otherwise. Each gets its own byte.
   * - two ports, one sub-bank, different lines, one cycle
     - The port that comes first in the window order wins and the other retries.
   * - one sub-bank in different cycles
     - Each cycle is arbitrated alone. A loss earns no claim on a later cycle.
   * - a port's replay and its own new request
     - The cache does not tell them apart. Each is arbitrated in the cycle in which it is accepted, and the answers
       come back in the order of acceptance.
   * - fill and lookup on one word or sub-bank
     - They never meet. Lookups read only the read half, fills write only the fill half, and the halves flip only
       with both paths empty.
   * - a request in the release cycle
     - It is accepted and answered from the released tile. A retry sets STATUS.release_error.
   * - release and fill completion at one edge
     - The swap starts. The order is free and the outcome the same.
   * - release during a swap, an MBIST run or core reset
     - It is ignored, because ``lk_ready`` is low.
   * - ``fill_first`` at the edge of a SKEW write
     - The tile latches the SKEW value from before the write.
   * - CTRL.fill_enable write and a beat
     - A beat is taken exactly when ``fill_valid`` and ``fill_ready`` are high at an edge.
   * - AXI write and read of one register taken together
     - The read returns the value from before the write.
   * - sticky STATUS event and its W1C clear at one edge
     - The bit stays set.
   * - MBIST start and lookups
     - Lookups accepted before ``lk_ready`` fell are answered normally. Replays still held by the engines are
       dropped when tile_lost rises.
   * - MBIST start and a fill in progress
     - Beats taken before ``fill_ready`` fell are lost with both halves, and no fill_error is set.
   * - MBIST start and a swap in progress
     - The order is free. Both halves are invalid at the end.
   * - MBIST start during a run or during core reset
     - It is dropped.
   * - ``trst_n`` during a run
     - The run goes on and no new run starts.
   * - ``rst_n``, ``axi_rst_n`` or ``trst_n`` in mid-transfer
     - See `Resets`_.
