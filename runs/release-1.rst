Release run from a clean checkout, first try
============================================

``make signoff`` was started on a fresh clone of commit 0af4bfe (``/var/cache/release-clone``, its own empty
``build`` folder), the partition's targets at the default eight threads and the top's at the default four.

Partition
---------

The release steps rebuilt ``fcc_bank`` from its RTL to its GDS and views and ran its whole ``signoff`` run (drc
included) in about 45 minutes: 40 minutes of stages (1,258 s of them in detailed route and 614 s in the ECO) and
5 minutes of sign-off.

``SIGNOFF PASS fcc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults``

The rebuilt partition is not the recorded one bit for bit. Synthesis, floorplan, power grid and scan flops gave
identical files; the placed database (``3_place.odb``) differs, and every later stage with it, though its inputs and
command hash the same as the recorded build's. The flow's placement stage is therefore not exactly repeatable at
eight threads, which the project had assumed. The figures of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Run of record (runs/route-fcc_bank-3.rst)
   * - setup slack
     - +6.6 ps
     - +14.6 ps
   * - hold slack
     - +10.0 ps
     - +10.0 ps
   * - clock skew
     - 34.7 ps
     - 60.1 ps
   * - port skew
     - 27.4 ps
     - 44.6 ps
   * - cell area
     - 2,690.26 um2
     - 2,689.98 um2
   * - IR drop
     - 0.333%
     - 0.332%

Sign-off's ``record`` check passed on the release run: its main figures lie within 2% of runs/signoff.csv (a slack
within 2% of the period).

Top
---

The top's steps began (synthesis, floorplan, power grid, scan flops, placement, stitching) and were stopped by hand
in the tree stage, 57 minutes after the start: the top's flow at commit 0af4bfe is the one whose global route missed
by 98.6 ps (runs/route-fcc-4.rst) and was being replaced in the working build, and a second top detailed route beside
the working build's would have needed about 43 of the machine's 47 GB. No top result of this run was judged.

Not done
--------

- The release run has not run to its end; its top, hand-off views and own checks did not run.
- Which step of the partition's placement stage is not repeatable was not looked into.
