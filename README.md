# Pediment-FCC

Pediment-FCC is the feature-channel lookup cache of a pedestrian-detection SoC. It holds two tiles of detector
features in 64 SRAMs and answers 32 lookup ports every cycle at 1.0 GHz in ASAP7, while the channel builder fills the
next tile. It is built as one top level, `fcc`, and eight instances of one hardened bank partition, `fcc_bank`. Each
partition holds eight 256 x 64 macros as four ping-pong sub-banks, with a one-cycle allocator per sub-bank that
merges every request for the winning word. The top carries the port stages, request broadcast and response
collection, the fill port, AXI4-Lite registers, a TAP and a March C- MBIST sequencer. Scan chains and lockup latches
are added by the flow.

![Placed bank partition](doc/images/fcc_bank_placed.png)

*`fcc_bank` after placement (`make picture-place-fcc_bank`): eight macros in two rows of four on the south side,
columns 0 and 2 mirrored so that each pair faces a shared channel, a gap between the pairs for the byte select,
request and response registers along the north edge.*

![Routed bank partition](doc/images/fcc_bank_routed.png)

*`fcc_bank` as routed, its signed-off database (runs/route-fcc_bank-3.rst), drawn by `make picture-fcc_bank` without
fill and supply nets.*

**Status: the partition is signed off; the design is not.** Latest (runs/route-fcc-5.rst): the top went through
the flow by make, with no hand edit, to a GDS and a sign-off run without drc: SIGNOFF FAIL, 24 passed; slack (setup
-137.9 ps in u_tile through u_mbist, hold -1.2 ps), clocks (port skew 72.3 ps), electrical (106 slew pins) and
gatesim (the planted MBIST faults still do not reach the top's gate-level macros) fail. The release run rebuilt the
partition from a clean checkout to SIGNOFF PASS (runs/release-1.rst). Earlier: `fcc_bank`, rebuilt with a gap between its macro
column pairs and an ECO that buffers slow nets at the macro columns, ends its whole `signoff` run in SIGNOFF PASS
(runs/route-fcc_bank-3.rst, recorded in runs/signoff.csv), again after this session's bench change. The top's first
routed database (runs/route-fcc-3.rst) went through the final stage to a GDS and a sign-off run without drc, on a
copy whose delay buffer nets were renamed and without an ECO: SIGNOFF FAIL (gatesim, slack, clocks, electrical,
record), each traced to a cause that the bench or the flow now answers (runs/route-fcc-4.rst). The top rebuilt with
those changes reached global route with -98.6 ps and 84 M2 edges over capacity at the relay regions, so its detailed
route was stopped; it has no ECO, GDS or sign-off run of record. The top gained a broadcast relay register in each
half of the row after its first global route missed by 202 ps (runs/route-fcc.rst), which makes the latency 9 cycles
(bound 10); the RTL change after freeze has that record as its reason. The RTL was frozen at commit 844c2b0 and
changed after that only by commit 79ae027 (the relay); the outlines in doc/plan.rst (Fixed outlines) hold.

## Targets and results

Figures come from the run named in each row. The function figures come from the RTL of commit 79ae027 (signoff
`--only lock,design,bench,coverage,mutants` of the top, and the partition's whole run of record); the partition's
first placement from commit 4f51feb, its rebuild with the column gap and its sign-off from the flow of commit
773b60d; the top's earlier route from the RTL of commit 79ae027 and the flow of commit 07ab835, and its rebuild
to global route from the same RTL and the flow of commit 15d6d96 (the partition's RTL is the same in all of them). Timing at this stage is at SS
0.63 V 100 C after placement, with ideal clocks, 5% derates and the SRAM's typical-only view under a 10% derate, so
every timing figure here is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle, random addresses | at least 18 | 20.16 | bench `test=workload` (signoff `bench`) |
| Peak lookups a cycle | 32 | 32 | bench `test=merge` |
| Latency | at most 10 cycles | 9 (8 before the broadcast relay) | bench `test=merge` |
| MBIST run through the TAP | at most 12,000 core cycles | 5,164 (RTL) | bench `test=mbist` |
| Partition cells | about 23,000, at most 46,000 | 20,480 synthesised | runs/synthesis.rst |
| Top cells | about 14,000, at most 28,000 | 25,239 synthesised; 32,659 placed, 8,913 of them buffers | runs/synthesis.rst, runs/placement-fcc.rst |
| Partition worst setup slack after placement | no worse than -50 ps | +63.7 ps (+27.2 ps before the column gap) | runs/route-fcc_bank-3.rst |
| Partition setup and hold after routing, every mode, SS/TT/FF | met | +14.6 ps setup, +10.0 ps hold | signoff `slack`, runs/route-fcc_bank-3.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; no slew pin over 320 ps; IR 0.33%; skew 60.1 ps, port skew 44.6 ps | runs/route-fcc_bank-3.rst, runs/signoff.csv |
| Partition hold buffers | under 10% of cell area | 4.4% | runs/route-fcc_bank-3.rst |
| Top worst setup slack after placement | no worse than -50 ps | -3.9 ps func and mbist, -40.9 ps capture, +384.4 ps shift (before the relay) | runs/placement-fcc.rst |
| Top worst setup after the tree and repair, with the relay | no worse than -50 ps | -44.6 ps (`fill_valid` to `u_tile/fill_error`), hold -4.6 ps (test_mode 0), +3.6 ps (1); 28 hold buffers | runs/route-fcc-4.rst |
| Top global route overflow | none | 84 M2 edges at the relay and collection regions after the last incremental route (0 after the first route of the earlier top) | runs/route-fcc-4.rst, runs/route-fcc-3.rst |
| Partition starting utilisation | 53% | 53.0% (55% placed) | runs/placement-fcc_bank.rst |
| SLVT share | at most 28% of cells | partition 25.7%, top 29.8% (over the limit on its own), 26.4% of the design as a whole (placed) | runs/placement-fcc_bank.rst, runs/placement-fcc.rst, `make checks-placed` |
| Mutants, partition | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | signoff `mutants`, `fcc_bank.toml` |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | signoff `mutants`, `fcc.toml` |
| Coverage, partition | 90% lines and branches | 117 of 117 lines, 28 of 28 branches | signoff `coverage`, `fcc_bank.toml` |
| Coverage, top | 90% lines and branches | 98.7% of lines, 91.9% of branches | signoff `coverage`, `fcc.toml` |
| MBIST on the netlists, through the TAP | pass on every macro, at most 12,000 core cycles | pass, 5,159 cycles, 9,111 from start to status read (the top's synthesised netlist with the signed-off partition's final netlist); the planted fault is reported | `make mbist-netlist SIM_NETLISTS=...` |
| No control output unknown after reset | none | none in 2,220 cycles (the same netlists); the AXI reset fault case fails | `make fourstate SIM_NETLISTS=...` |
| Scan chains | at most 400 flops, within 5% | partition 349, 349, 349, 350; top 18 of 342 or 343, 1 lockup and 50 exit latches | runs/route-fcc_bank-3.rst, runs/route-fcc-3.rst |
| Top setup after global route | met | -98.6 ps (port 31 to the western relay, 103.6 ps of clock skew against it), hold +3.5 ps, in both values of test_mode | runs/route-fcc-4.rst |
| Top clock skew over both levels' registers | at most 100 ps | 67.1 ps SS, 66.9 ps FF (after the tree, placement parasitics); 140.7 ps flat on the first final top, with 145 clock nets lacking parasitics | runs/route-fcc-4.rst |
| Top detailed route | no marker | 0 markers, no antenna violation, on the earlier top (84 minutes at six threads); the rebuilt top was not routed | runs/route-fcc-3.rst |
| Top sign-off, first final database (no ECO, nets renamed, drc left out) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (size, lvs, ir, grid, power, crossings, equiv, coverage, mutants among them); gatesim (bench naming, fixed), slack (capture -268.5 ps, shift hold -122.3 ps), clocks (port skew 53.5 ps func, 70.4 ps capture), electrical (363 slew pins before ECO), record | runs/route-fcc-4.rst |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the function checks of both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the partition's flow through placement with the floorplan
check, and the early sign-off of the placed partition and the synthesised top. It ends with a line `N passed, M
failed`.

| Target | What it does |
|---|---|
| `make place-fcc_bank` | partition synthesis, floorplan, power grid, scan flop swap and placement, in `build/fcc_bank/` |
| `make check-floorplan-fcc_bank` | holds the placed partition to its floorplan and scan targets, and shows the check failing on `tests/cases/` |
| `make early-fcc_bank`, `make early-fcc` | `signoff run --early` on the placed partition and the synthesised top |
| `make abstract-fcc_bank` | the partition's LEF and Liberty (slow, typical, fast), one corner a session |
| `make synth-fcc`, `make place-fcc` | the top's synthesis and its stages through placement, in `build/fcc/` |
| `make model` | the Murphi models of the replay rule and the tile exchange (needs Debian's `rumur`; outside CI) |
| `make fourstate` | four-state Icarus run of both levels' netlists: no control output unknown after the resets |
| `make scan-shift` | chains traced from `scan_in` to `scan_out` through the final netlists, then shifted in Icarus |
| `make mbist-netlist` | MBIST started and read through the TAP on both levels' netlists (Verilator), clean and with a planted fault |
| `make gds-fcc_bank`, `make signoff-fcc_bank` | the partition to GDS and its views, then its whole sign-off run |
| `make eco-fcc`, `make final-fcc`, `make signoff-top-fcc` | the top's stages to its GDS and its sign-off run |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | the release run: both levels from a clean checkout to GDS, both sign-off runs, the hand-off and the checks |
| `make picture-place-fcc_bank`, `make picture-fcc_bank` | the partition's placed and routed pictures |

Each stage keeps a database in `build/LEVEL/` and runs again only when its command or the content of its inputs has
changed.

Tools the project needs: the installed `signoff` command (the project's sign-off; nothing in this repository
repeats its checks), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout. `rumur` comes from Debian's packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `fcc_pkg.sv` holds `SUB_BANKS` and the scan chain counts |
| `tb/` | the top-level bench (ten runs) and the behavioural SRAM model with plantable faults |
| `model/` | the reference model the bench scores against, and the Murphi models |
| `constraints/` | SDC of each level by mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | synthesis settings and the team's Tcl stages of each level |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | plan, interface, review table and integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Open items

- Top sign-off of runs/route-fcc-5.rst: setup -137.9 ps, hold -1.2 ps, port skew 72.3 ps, 106 slew pins, and
  gatesim's `test=mbist_fault` at the top (fail flags all zero on both netlists; the bench's renamed fault paths
  of commit bbcdcca did not help, cause not found). The clock branches balanced on global-route parasitics spread
  over 98 ps on extraction; the ECO balances once with unmeasured gains. The project's own checks were not run on
  that database.
- The partition's placement is not bit-for-bit repeatable at eight threads (runs/release-1.rst).

- The rebuilt top's detailed route, ECO, GDS and sign-off run (`make signoff-top-fcc`), the project's own checks on
  its final netlists, `make signoff` (the release run) and `make handoff` for the top. None has run to an end on a
  top that the flow wrote without hand edits.
- Global route of the rebuilt top: -98.6 ps from port 31 to the western relay, where the two ends' clock branches
  lie 103.6 ps apart on global-route parasitics, and 84 M2 edges over capacity at the edges of the relay and
  collection regions (runs/route-fcc-4.rst). The tree is balanced on placement estimates only; the ECO's branch
  balance (`flow/fcc/eco_clock.tcl`) is the step to run there too.
- Static IR drop of both levels together, own check, on the first final top: VDD 3.41%, VSS 3.82% in the lookup
  case (at most 3%; the top's grid gives 3.13% and 3.41% of it). Sign-off's own `ir` check passes.
- Port skew at the top: 53.5 ps in func and 70.4 ps in capture on the first final top (at most 50); the ECO's branch
  balance is untried on a routed rebuild.
- The tree's delay buffers now carry nets named apart from them (commit e33caee); no top built since has been
  extracted, so the SPEF reader's handling of them is untried.
- `u_tile/fill_error` takes the fill port's `fill_fault` in the same cycle, and the tile controller sits in the north
  strip: with the beat checks by the fill pins, that path missed by 44.6 ps after the tree instead of the beat gate's
  enable (runs/route-fcc-4.rst).
- The partition's power grid leaves out the vias of one M5 strap at column 1's pin edge and at the east end of the
  gap's rows (runs/route-fcc_bank-3.rst); grid and IR pass without them.
- The top's cell count after placement is over the planned 28,000, mostly repeaters on the broadcast and the
  collection chains; the relays add 1,098 flops and their inverters. Sign-off's `size` check passed on the first
  final top.
- Code shared in shape between `flow/fcc/eco_clock.tcl` and `flow/fcc/cts_repair.tcl` (the walk of a branch's
  sinks) and between the two buffer moves of `flow/fcc/global_route.tcl` (`duplicates`): left, since changing the
  tree or global route stage's script reruns it.

## Known weaknesses

These were found by reasoning or by the checks above and are not yet answered by a run.

- Surviving mutants with no effect at the ports: the allocator's `active` flag reset or stuck at 1 (extra SRAM
  reads whose data nothing uses), the collar enable with one of its two test-mode gates removed (an enable without a
  write never changes a word), and an MBIST element bit flipped only outside the March states. They stay as
  survivors; the design was not changed for them.
- The broadcast relays' regions sit 37% of the row from each end by a wire-delay estimate of about 1 ps a micron
  (flow/fcc/floorplan.tcl); no routed figure checks that estimate yet.
- `lk_ready`, the top's control reset and the MBIST command bus are each driven by a single register along the row
  and depend on where the placer puts it and on the flow's buffering.
- The placement session leaves `test_mode` free, so the register file sees `clk` through its clock mux against the
  AXI budgets, and its repair works on those paths (-245 ps) that exist in no mode.
- The TAP's instruction and data shift registers have no reset; IEEE 1149.1 does not ask for one.
- The top's synthesised netlist is 36% SLVT before repair and 29.8% after placement, against the limit of 28%.
- The top's cell count (25,239 synthesised) is 80% over the estimate of 14,000, though under the ceiling of 28,000;
  most of it is the 32 port stages, their delay lines and the collection chains.
- The bench checks the window order after a reset in test mode only by its effect on hits; the exact two-edge
  offset that the interface states is not yet checked.
