Bench: repairs of the core reset's fill edge, the drain check, the sticky clears and the TAP update
===================================================================================================

Four faults of the RTL of commit 76b0a90 were mended in commit a4ef882, and the bench gained a test for each in
commits d3548cd, 396204c and 7ca6c98, written from the interface by a helper who had not written the mend. Each test
was run with ``signoff run signoff/fcc.toml --only bench`` on the RTL of 76b0a90 and on the mended RTL.

Causes and mends
----------------

- ``fill_ready`` was cleared by the top's control reset, which acts at E\ :sub:`r+3`, so a beat taken at that edge
  was lost while the reset kept tile_lost high. The register is now reset by the synchronised core reset, one edge
  earlier, and ``fill_ready`` is low from cycle r+3.
- The MBIST drain check looked only at the readies of the start cycle. A ready that rose at the start edge let the
  next edge take a transfer and invalidate the halves. The idle flags that the check registers now also need each
  ready's next value low. ``make proof`` shows the registered check equal to the check in its own cycle with both
  readies low, and fails on a tile controller without the new term.
- A write-one-to-clear reached ``clk`` one edge after the write and wiped an event taken at the write's own edge.
  In that cycle each sticky bit now reads as cleared unless its event came at the write's edge, and its next state
  follows that value.
- The TAP loaded the instruction and the MBIST start level on the ``tck`` rise after Update-IR and Update-DR. Both
  now load on the fall inside those states. The run bound is 5,145 edges at any ``tck`` period (interface, MBIST).

The reference model gained the reset edge of ``fill_ready``, the new run bound and, after the bench's author found
that it set release_error in the answer's cycle, the event at the second edge after the answer (commit 08b5010).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Bench run
     - RTL of 76b0a90
     - Mended RTL (main 0d77b7b)
   * - resets
     - FAIL: ``fill_ready high in cycle r+3 of a core reset first sampled at E(r)``; ``first tile after core resets
       that met the builder's restart: 7974 of 8000 hits differ from the builder's tile``
     - PASS
   * - registers
     - FAIL: ``fill_error after its W1C write with the faulty beat 0 edges later: got 0, expected 1``;
       ``release_error after a W1C write taken at the edge of its event: got 0, expected 1``
     - PASS
   * - test_mode
     - FAIL: ``fill_error read at the edge after its W1C write in test mode: got 1, expected 0``
     - PASS
   * - mbist
     - FAIL: ``lk_ready high after clk edge 28 after the Update-DR fall, low after edge 5 at the latest``;
       ``MBIST run took 5169 cycles from Update-DR to fill_ready, at most 5164 allowed``; ``STATUS.mbist_running
       after a start cut by trst_n in Update-DR: got 0, expected 1``; ``lookups accepted before an MBIST run lowered
       lk_ready: 32 of 32 hits differ from the builder's tile``; ``fill_tile_lost high in the cycle after the edge
       that took beat 0``
     - PASS
   * - mbist_fault
     - FAIL: ``lk_ready 0 and fill_ready 1 after clk edge 5 after the Update-DR fall of an MBIST start``
     - PASS
   * - workload, merge, exchange, errors, model_cases
     - PASS
     - PASS

On the mended RTL ``signoff run --only lock,design,bench`` passes (15 of 15 bench items) with
``bench_mbist_cycles=5144``, and the 50 ns ``tck`` case reports the readies low after clk edge 4 and ``fill_ready``
high after edge 5,144. ``signoff run --only lock,design,bench,coverage,mutants`` on commit a4ef882, before the new
tests, passed with one survivor (mutant 100, the MBIST element bit outside the March states).

Left unchecked
--------------

- No port shows the instruction register's update edge, so it has no test of its own.
- The drain tests cover a ready that rises at the start edge after a swap and after a core reset. A run that wins a
  swap and a release that meets a start are not aimed at.
- The ``trst_n`` case tries one delay, 2 ns after the Update-DR fall. A shorter level may be missed by the
  synchroniser; the interface's ``trst_n`` row gives two ``clk`` periods.
- release_error's clear is tested at its event's edge in functional mode only.
- The beat-0 check runs only while the bench's builder mode is on (the new resets section and the two drain tests).
