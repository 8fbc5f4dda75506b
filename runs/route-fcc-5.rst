Top: the tree's branches balanced at global route, detailed route, ECO, GDS and sign-off
=========================================================================================

The top was taken from its tree stage (``build/fcc/4_cts.odb`` of runs/route-fcc-4.rst, unchanged) through global
route, detailed route, ECO and the final stage by make, at ten threads, on the partition's signed-off views::

    make final-fcc FCC_THREADS=10

Flow of commits 08b817b (global route) and the ECO of the commit after it; RTL of commit 79ae027.

Global route
------------

Changes, each from a finding of runs/route-fcc-4.rst:

- The tree's branches are balanced again on global-route parasitics, after the first route and before repair: the
  ECO's branch balance (``flow/fcc/eco_clock.tcl``), in up to three rounds, each routed incrementally and estimated
  again.
- M2 keeps 92% of its tracks for the router (8% adjustment, the router's advice of GRT-0704 after the last run).

Two tries:

1. The balance first removed pads from late branches and added them to early ones, towards the mean of the top's
   registers. Tried on the last run's global-route database with placement estimates, removing one of the tree
   stage's pads took up to 140 ps off a north tap (its pad drove the long wire to the tap), and the second round
   swung the other way. The balance now only adds pads, up to the latest branch, and later rounds use each
   branch's measured gain a pad. With that the stage stopped at its end with FLW-0221: the 170 supply pins of the
   85 new pads were unconnected, since ``global_connect`` skips cells marked do-not-touch. The balance now connects
   the pads' supplies itself. The stage's 58 minutes were lost.
2. The stage ended in 3,436 s.

.. list-table::
   :header-rows: 1

   * - Round
     - Branch latencies (SS, test_mode 1, global-route parasitics)
     - Pads added
   * - 1
     - 784.9 to 860.7 ps (north taps earliest)
     - 29
   * - 2
     - 848.5 to 895.7 ps (three pads gave a north tap 89 to 98 ps, a partition's pin about 26 ps a pad)
     - 36
   * - 3
     - 873.6 to 910.7 ps
     - 19 (not measured again at this stage)

Each round chases the latest branch, which the previous round's overshoot moved: the insertion delay grew by about
60 ps over the three rounds.

After the balance: 941 buffers for 650 slew misses; setup repair with test_mode at 0 left one endpoint at -88.7 ps
(``fill_valid`` to ``u_tile/fill_error``); no hold buffer was needed. 135,480 um2, 60% utilisation. The last
incremental route left 6 edges over capacity, at the eastern edge of the western relay's region (x = 493 um; 84 in
the last run). The stage's own report (its session's constraints) read -231.0 ps in test_mode 0 and -97.0 ps in
test_mode 1, both at ``u_regs/fill_enable`` through the register ports' budgets; hold +2.9 ps.

Those port figures are the session's: its constraints chose each budget's reference register, at the mean clock
arrival, before the balance moved the branches. A fresh session on the written database and its guides
(``estimate_parasitics -global_routing``, reference registers chosen again) read:

.. list-table::
   :header-rows: 1

   * - test_mode
     - Setup
     - Hold
   * - 0
     - -217.5 ps, ``u_regs`` from the register ports' test budgets against clk, captured by axi_clk
     - -70.4 ps
   * - 0, with those paths set aside (below)
     - +75.5 ps
     - -70.4 ps
   * - 1
     - -24.0 ps (``u_regs/fill_enable``); ``u_tile/fill_error`` not among the five worst
     - -70.4 ps (``u_bank5/scan_in[0]`` and fill word scan inputs, whose branches gained a pad in the unmeasured
       third round)

The test budgets that the flow adds against clk for good (commit 4059275) matched the functional paths only while
clk and axi_clk reached the register file's tap together; after the balance the core clock comes there about 200 ps
after axi_clk. Sign-off's func mode judges those ports against axi_clk alone, and the test modes against clk alone,
so the ECO now sets the clk-to-axi_clk paths through the register ports aside whenever test_mode is held at 0.

Detailed route
--------------

3,491 s for the stage at ten threads, 56 minutes of it in ``detailed_route`` (peak 21.5 GB): 3,346 markers after
pass 2, 199, 28, 2, 2, and none after pass 7; no antenna violation (the kit's LEF has no antenna rules).
