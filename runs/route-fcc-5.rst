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

ECO and final stage
-------------------

On the extracted parasitics of the route the branches spread over 896.6 to 994.6 ps (SS, test_mode 1; on
global-route parasitics 873.6 to 910.7 before the last round), so the balance did not carry over from global-route
parasitics to extraction. Before the ECO: setup -86.1 ps (test_mode 0) and -96.5 ps (1), hold -23.4 ps, 156
endpoints. The ECO added 50 pads in its one round (default gain, unmeasured), 231 slew buffers and 51 hold buffers,
and routed 734 nets again; 3,199 s. After it, on new extraction: setup -137.9 ps (``u_tile/fill_quiet[1]`` through
``u_mbist`` to ``u_tile/released``: launch clock 1,011.7 ps, capture 887.0 ps), hold -0.45 ps, 54 endpoints. The
final stage: 42,405 cells, 6,364.8 um2, 23.7% SLVT, hold buffers 5.2% of cell area, GDS in 196 s.

Sign-off
--------

``signoff run signoff/fcc.toml -D top=build/fcc -D bank=build/fcc_bank -D bank_signoff=build/signoff-bank-full -j 10
--only`` (every check but drc) ``--record``, on the database that make wrote, with no hand edit:

``SIGNOFF FAIL fcc (not signed off): 24 passed; failed: gatesim, slack, clocks, electrical; not applicable: frozen,
antenna, rebuilt, faults, record; not run: drc``

- slack: setup -137.9 ps in func, capture and mbist (37 endpoints, 1.722 ns in all); hold -1.2 ps at FF
  (``lk_req_addr[92]``, 8 or 9 endpoints).
- clocks: port skew 72.3 ps at SS (``scan_exit_48``; 49 of 1,697 port registers over 50 ps); clock slew 137.7 ps at
  TT on ``g_relay[0].u_relay/out_bank[96]`` (36 pins over 60 ps).
- electrical: 106 pins over the 320 ps slew limit at SS (worst 463.8 ps in ``u_collect/g_east[3].u_hop``).
- gatesim: ``test=mbist_fault`` still fails on the synthesised and the final netlist (fail flags all zero), so the
  bench change of commit bbcdcca did not reach the macros in the top's gate-level runs; its cause was not found.
- Passed: lock, size, structure, design, placement, bench, crossings, equiv, grid, macros, coverage, parasitics,
  corners, power, rtl, lvs, mutants, exceptions, constrained, sdc, ir, routing, levels, goals.
- The run's 24 figures were written to runs/signoff.csv (``--record``).

Not done
--------

- The project's own checks (flat timing, skew, IR, four-state, MBIST and scan shift on the final netlists) were not
  run on this database; the session's time ran out.
- A second ECO round with measured gains, and the placement of the tile controller's fill paths, are the next steps.
