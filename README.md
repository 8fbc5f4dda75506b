# Pediment-FCC

Pediment-FCC is the feature-channel lookup cache of a pedestrian-detection SoC. It holds two tiles of detector
features in 64 SRAMs and answers 32 lookup ports every cycle at 1.0 GHz in ASAP7, while the channel builder fills the
next tile. It is built as one top level, `fcc`, and eight instances of one hardened bank partition, `fcc_bank`. Each
partition holds eight 256 x 64 macros as four ping-pong sub-banks, with a one-cycle allocator per sub-bank that
merges every request for the winning word. The top carries the port stages, request broadcast and response
collection, the fill port, AXI4-Lite registers, a TAP and a March C- MBIST sequencer. Scan chains and lockup latches
are added by the flow.

![Routed top](doc/images/fcc_routed.png)

*`fcc` as routed, the final database of the top with the repairs, streamed from the detailed route with no ECO
round (runs/route-fcc-14.rst), drawn by `make picture-fcc` without fill and supply nets: the eight partitions in one row, the port stages and relays in the north
strip, the fill port in the south strip, the west block with the TAP, registers and scan pins.*

**Status: the partition is signed off; the design is not.** Both levels were rebuilt from commit a4ef882, which
mends four faults of the top's RTL (a beat lost at a core reset, the MBIST drain check firing with a ready still high,
a W1C clear one edge late, the TAP updating on the wrong `tck` edge; runs/bench-repairs.rst) and moves the bumps to
the requirement's 50 um pitch. The partition signs off again with the same figures: SIGNOFF PASS, 29 checks, drc
included, setup +5.0 ps, hold +9.7 ps, IR 0.24% (runs/route-fcc-12.rst). The top with the repairs has been routed to its end once
(runs/route-fcc-14.rst): the floorplan with `fill_skew` between the register file and the word map (global route
-47.7 ps, TNS -90.9 ps), detailed route at 14 threads in 5 hours 3 minutes with 417 markers left (408 of them
`Rect Only` on the clock trunk's double-width nets). Its first ECO round, whose global routes are not
resistance-aware, lost 208 ps of setup and left 14 shorts, so it was not streamed (runs/route-fcc-15.rst). The final
database with no ECO round has had a whole sign-off, drc and mutants included (runs/route-fcc-15.rst): **SIGNOFF
FAIL**, 23 checks pass (bench, gatesim, mutants, coverage, equiv, ir, sdc, levels, goals among them); slack fails
(setup -90.0 ps on the MBIST address bus to partition 7, output setup -87.1 ps at `lk_tile_lost`, hold -12.8 ps),
lvs fails on one short, routing on the route's 417 markers, drc fails on the trunk's double width (187 markers of two rules that the kit
forbids and stock blocks do not break), and port skew (55.2 ps) and slew (30 pins) stay open. The tree stage now
builds the trunk at double spacing alone (commit afc4829), not yet routed. The project's own checks on the same
netlists: IR 2.14% `VDD` and 1.93% `VSS` pass, four-state, scan shift (50 chains) and MBIST through the TAP (5,139
cycles, every macro, the planted fault found) pass, flat timing (setup -127.6 ps, hold -12.8 ps) and core skew
(113.8 ps) fail. The top's function checks pass on the repaired RTL (bench, coverage, mutants). Resistance-aware
incremental global routes are worth about 380 ps at global route on this floorplan (trial E, runs/route-fcc-14.rst)
and cost detailed-route time, and an ECO round without them loses setup; no setting has yet given an ECO round that
routes clean and keeps setup here. The figures of record in `runs/signoff.csv` are those of this sign-off.

The top went through the flow by make, with no hand edit, to a GDS (runs/route-fcc-5.rst, runs/route-fcc-9.rst).
The release run rebuilt the partition from a clean checkout to SIGNOFF PASS (runs/release-1.rst); no release run has
taken the top to its end. The top gained a broadcast relay register in each half of the row after its first global
route missed by 202 ps (runs/route-fcc.rst), which makes the latency 9 cycles (bound 10); the RTL change after freeze
has that record as its reason. The RTL was frozen at commit 844c2b0 and changed after that by commit 79ae027 (the
relay), commit aa212a1 (the drain check's register, which changes no cycle; runs/route-fcc-7.rst is its reason) and
the copies of `read_half` and `tile_lost` (which change no cycle; runs/route-fcc-9.rst is their reason), and by
commit a4ef882 (the four repairs, whose changes at the ports the interface states; runs/bench-repairs.rst); the
outlines in doc/plan.rst (Fixed outlines) hold.

## Targets and results

Figures come from the run named in each row. The top's function figures come from the RTL of commit 1cd6944, with
the tile controller's copies (signoff `--only lock,design,bench,coverage,mutants` of the top); the partition's from
its rebuild at commit 6d3c580 (its whole sign-off run). The partition's first placement comes from commit 4f51feb,
its run of record from the flow of commit 773b60d. The top's rebuild of runs/route-fcc-8.rst and runs/route-fcc-9.rst
comes from the RTL of commit aa212a1 and the flow of commit 60bd57f, and the earlier routes from the RTL of commit
79ae027 and the flows named in their records (the partition's RTL is the same in all of them). Timing is at SS
0.63 V 100 C with 5% derates and the SRAM's typical-only view under a 10% derate; placement and global-route
figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle, random addresses | at least 18 | 20.16 | bench `test=workload` (signoff `bench`) |
| Peak lookups a cycle | 32 | 32 | bench `test=merge` |
| Latency | at most 10 cycles | 9 (8 before the broadcast relay) | bench `test=merge` |
| MBIST run through the TAP | at most 12,000 core cycles | 5,144 (RTL, bound 5,145 in the interface) | bench `test=mbist`, runs/bench-repairs.rst |
| Partition cells | about 23,000, at most 46,000 | 20,480 synthesised | runs/synthesis.rst |
| Top cells | about 14,000, at most 28,000 | 25,239 synthesised; 32,659 placed, 8,913 of them buffers | runs/synthesis.rst, runs/placement-fcc.rst |
| Partition worst setup slack after placement | no worse than -50 ps | +63.7 ps (+27.2 ps before the column gap) | runs/route-fcc_bank-3.rst |
| Partition setup and hold after routing, every mode, SS/TT/FF | met | +5.0 ps setup, +9.7 ps hold (rebuild with the repeatable placement); +14.6 ps and +10.0 ps in the run of record | signoff `slack`, runs/route-fcc-9.rst, runs/route-fcc_bank-3.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, drc included, rebuilt from commit a4ef882 on a new machine with the same figures; SIGNOFF PASS, 29 checks, drc included, again after the top's RTL change (same databases and figures); SIGNOFF PASS, 28 checks (rebuild from its RTL at commit 6d3c580); IR 0.24%; skew 49.0 ps, port skew 31.0 ps; 27 checks, IR 0.33%, skew 60.1 ps in the run of record | runs/route-fcc-12.rst, runs/route-fcc-10.rst, runs/route-fcc-9.rst, runs/route-fcc_bank-3.rst, runs/signoff.csv |
| Partition hold buffers | under 10% of cell area | 4.4% | runs/route-fcc_bank-3.rst |
| Top worst setup slack after placement | no worse than -50 ps | -3.9 ps func and mbist, -40.9 ps capture, +384.4 ps shift (before the relay) | runs/placement-fcc.rst |
| Top worst setup after the tree and repair, with the relay | no worse than -50 ps | -44.6 ps (`fill_valid` to `u_tile/fill_error`), hold -4.6 ps (test_mode 0), +3.6 ps (1); 28 hold buffers | runs/route-fcc-4.rst |
| Top global route overflow | none | 84 M2 edges at the relay and collection regions after the last incremental route (0 after the first route of the earlier top) | runs/route-fcc-4.rst, runs/route-fcc-3.rst |
| Partition starting utilisation | 53% | 53.0% (55% placed) | runs/placement-fcc_bank.rst |
| SLVT share | at most 28% of cells | partition 25.7%, top 29.8% (over the limit on its own), 26.4% of the design as a whole (placed) | runs/placement-fcc_bank.rst, runs/placement-fcc.rst, `make checks-placed` |
| Mutants, partition | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (17 of 20 before the macro-enable checks) | signoff `mutants`, `fcc_bank.toml`, runs/route-fcc-8.rst |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20, on the RTL of commit a4ef882 with the repairs' bench (survivor 100) | signoff `mutants`, `fcc.toml`, runs/route-fcc-13.rst, runs/bench-repairs.rst |
| Coverage, partition | 90% lines and branches | 117 of 117 lines, 28 of 28 branches | signoff `coverage`, `fcc_bank.toml` |
| Coverage, top | 90% lines and branches | 98.7% of lines, 92.4% of branches (the RTL of commit a4ef882 with the repairs) | signoff `coverage`, `fcc.toml`, runs/route-fcc-13.rst |
| MBIST on the netlists, through the TAP | pass on every macro, at most 12,000 core cycles | pass, 5,139 cycles (bound 5,145), 9,091 from start to status read, on the final netlists of the top with the repairs and the signed-off partition; the fault planted in partition 5's macro 6 is reported on its bit; 5,159 cycles on the rebuild's netlists before the repairs | `make mbist-netlist`, runs/route-fcc-15.rst, runs/route-fcc-9.rst |
| No control output unknown after reset | none | none in 2,220 cycles on the final netlists of the top with the repairs (and on the rebuild's); the AXI reset fault case fails | `make fourstate`, runs/route-fcc-15.rst, runs/route-fcc-9.rst |
| Scan chains | at most 400 flops, within 5% | partition 349, 349, 349, 350; top 18 of 343 or 344 on the final netlists of the top with the repairs (342 or 343 before), 1 lockup and 50 exit latches | runs/route-fcc_bank-3.rst, runs/route-fcc-3.rst, runs/route-fcc-15.rst |
| Top setup after global route | met | -47.7 ps (`lk_tile_lost`), TNS -90.9 ps, hold -0.7 ps, five edges over by one, with `fill_skew` between the register file and the word map (the floorplan of commit 23a1e3c, runs/route-fcc-13.rst); -97.2 ps (`fill_skew` from the register file), TNS -245.7 ps, with `fill_skew` beside the word map (runs/route-fcc-12.rst, trial C); -153.3 ps (`fill_skew` to `u_fill/beat_sub[11]`), TNS -2,559.7 ps, hold -4.0 ps, four edges over by one, on the rebuild with the repairs and the 50 um bumps (runs/route-fcc-12.rst); -44.2 ps (`fill_skew` through the fill path's word map to `u_fill/beat_sub[5]`), TNS -415.1 ps, hold +0.7 ps, no overflow, with resistance-aware incremental routes (commit 5d9240b); -241.6 ps without them on the same database; -109.4 ps with the wide trunk and inverter-pair pads, one edge over at the western relay's west end | runs/route-fcc-13.rst, runs/route-fcc-12.rst, runs/route-fcc-10.rst, runs/route-fcc-9.rst, runs/route-fcc-11.rst |
| Top clock skew over both levels' registers | at most 100 ps | 113.8 ps flat on the final netlists of the top with the repairs, no ECO round (func, SS); 96.3 ps on the rebuild's after its ECO rounds; 137.3 ps on the second ECO's | runs/route-fcc-15.rst, runs/route-fcc-9.rst, runs/route-fcc-6.rst |
| Top detailed route | no marker | 417 markers after 20 passes, and 174 (14 shorts) after an ECO round whose global routes were not resistance-aware (11 passes, 2 hours 39 minutes; runs/route-fcc-15.rst), 417 at 14 threads (5 hours 3 minutes) on the floorplan with `fill_skew` between the register file and the word map, 408 of them `Rect Only` on the clock trunk's double-width nets in the south strip; 364 markers after 14 of 20 passes at ten threads (5 hours 22 minutes), stopped unfinished, on the build with `fill_skew` beside the word map; 43 markers after 20 passes (181.3 minutes at ten threads), 34 of them at the western relay, with resistance-aware incremental routes, and 2,279 and 2,227 after its ECO rounds' ten passes each; 0 markers in 13 passes on the earlier rebuild (97.8 minutes), and 0 after its second ECO round | runs/route-fcc-14.rst, runs/route-fcc-13.rst, runs/route-fcc-10.rst, runs/route-fcc-8.rst, runs/route-fcc-9.rst |
| Top sign-off, first final database (no ECO, nets renamed, drc left out) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (size, lvs, ir, grid, power, crossings, equiv, coverage, mutants among them); gatesim (bench naming, fixed), slack (capture -268.5 ps, shift hold -122.3 ps), clocks (port skew 53.5 ps func, 70.4 ps capture), electrical (363 slew pins before ECO), record | runs/route-fcc-4.rst |
| Top sign-off, second ECO, every check | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 26 checks pass (drc, gatesim, hold, lvs, ir, routing among them); setup -112.1 ps, clock slew 137.6 ps, port skew 65.5 ps (capture, one latch), 65 slew pins, each in `signoff/pending` | runs/route-fcc-7.rst |
| Top sign-off, the rebuild's final database (drc left out) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (ir, lvs, gatesim, routing, crossings among them); setup -123.1 ps (`u_bank7/read_half`), output setup -149.9 ps (`fill_tile_lost`), hold -7.9 ps, port skew 64.4 ps (exit latches), clock slew 155.1 ps, 2 slew pins, each in `signoff/pending`; levels and record fail | runs/route-fcc-9.rst |
| Top sign-off, the resistance-aware rebuild's final database (layout checks only) | SIGNOFF PASS | SIGNOFF FAIL: 15 checks pass (ir, grid, power, crossings, sdc, constrained among them); setup -283.9 ps (`fill_skew` to `u_fill/beat_sub[5]`), port skew 75.8 ps (103.5 ps in capture), 13 slew pins, routing (213 violations in the sampled tiles) and lvs (15 shorts) fail; output setup, hold (+3.2 ps) and clock slew pass | runs/route-fcc-10.rst |
| Top sign-off, the final database of the top with the repairs, no ECO round, every check | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (bench, gatesim, mutants, coverage, equiv, ir, sdc, levels, goals among them); slack (setup -90.0 ps at `u_bank7/mbist_addr[7]`, output setup -87.1 ps at `lk_tile_lost`, hold -12.8 ps), lvs (1 short), routing (the route's 417 markers, run again alone after an out-of-memory kill in the whole run), drc (187 markers of the trunk's double width); clocks (port skew 55.2 ps) and electrical (30 slew pins) open; each miss in `signoff/pending`; the same database's earlier run without drc and mutants had no verdict | runs/route-fcc-15.rst, runs/route-fcc-14.rst, runs/signoff.csv |
| Top drc | no class beyond a stock block's | FAIL on the GDS of the top with the repairs: 187 markers of width and bend rules along the clock trunk's double-width wires (468 of 2,340 windows); PASS on the second ECO's GDS (0 violations) | runs/route-fcc-15.rst, runs/route-fcc-7.rst |
| Hand-off views read back | every view loads and agrees | 14 of 14 sessions pass on the views of the final top with the repairs (no ECO round) and the signed-off partition, every Liberty with `pg_pin` supplies; 7 of 7 faulty views rejected; the same on the rebuild's | runs/route-fcc-15.rst, runs/route-fcc-9.rst |
| Static IR drop, both levels, own check | at most 3% (top 2.5%, partition 0.5%) | 2.14% VDD, 1.93% VSS (lookup, heaviest of four cases; top 1.85% and 1.57%) on the routed top with the repairs and the bumps at the 50 um pitch, with the partition's final database; sign-off's `ir` passes on it; 2.09% and 1.90% on its placement | runs/route-fcc-14.rst, runs/route-fcc-12.rst |
| Top run time | (aim: a top iteration twice a session) | global route 28 to 32 minutes (74 before); detailed route 97.8 minutes, 181.3 with resistance-aware incremental routes; ECO rounds 88 and 80 minutes, most of each in detailed route; about 5.5 hours from floorplan to GDS; on this session's machine, global route 48 to 59 minutes and detailed route about 12 minutes a pass at ten threads after its first four passes (about 3 hours), more than five hours in all without ending; at 14 threads the detailed route took 5 hours 3 minutes (first two passes 44.5 and 48.4 minutes, later ones 6 to 14), an ECO round 2 hours 57 minutes and the final stage 7 minutes; a whole sign-off of the top about 103 minutes at `-j 10` | runs/route-fcc-8.rst, runs/route-fcc-9.rst, runs/route-fcc-10.rst, runs/route-fcc-13.rst, runs/route-fcc-14.rst, runs/route-fcc-15.rst |
| Own checks on the final netlists of both levels | each passes | the top with the repairs, no ECO round: flat timing (setup -127.6 ps, hold -12.8 ps) and core skew (113.8 ps) fail; IR 2.14%/1.93%, SLVT 22.6%, hold buffers 4.17% and 4.68%, channels, four-state, scan shift (50 chains, 17,351 flops) and MBIST pass (runs/route-fcc-15.rst); the rebuild's: flat timing fails (setup -159.6 ps, hold -7.9 ps); core skew 96.3 ps, IR 1.26%/1.37%, SLVT 22.7%, hold buffers 4.58%, channels, four-state and scan shift (50 chains, 17,347 flops) pass | runs/route-fcc-15.rst, runs/route-fcc-9.rst |

## The partition

![Placed bank partition](doc/images/fcc_bank_placed.png)

*`fcc_bank` after placement (`make picture-place-fcc_bank`): eight macros in two rows of four on the south side,
columns 0 and 2 mirrored so that each pair faces a shared channel, a gap between the pairs for the byte select,
request and response registers along the north edge.*

![Routed bank partition](doc/images/fcc_bank_routed.png)

*`fcc_bank` as routed, its signed-off database (runs/route-fcc_bank-3.rst), drawn by `make picture-fcc_bank` without
fill and supply nets.*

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
| `make proof` | proves the MBIST drain check's register equal to the check in its own cycle with both readies low and the tile controller's copies of `read_half` and `tile_lost` equal to their originals (sby), and shows each proof failing on a faulty tile controller |
| `make check-floorplan-fcc`, `make check-floorplan-fcc-faults` | holds the top's database (`FLOORPLAN_TOP_DATABASE`) to its floorplan, pins, channels, layers and chains; the faults in `tests/cases/` must fail |
| `make crossings-fcc`, `make crossings-fcc-fault` | lists the register paths across the partition row on a top database (`CROSSINGS_ODB`) and fails on a double crossing not listed in `flow/fcc/row_crossings.txt` |
| `make pin-order`, `make pin-order-faults` | writes the pin tables of `doc/generated/` from the placed databases and reads them back against the LEF |
| `make model` | the Murphi models of the replay rule and the tile exchange (needs Debian's `rumur`; outside CI) |
| `make fourstate` | four-state Icarus run of both levels' netlists: no control output unknown after the resets |
| `make scan-shift` | chains traced from `scan_in` to `scan_out` through the final netlists, then shifted in Icarus |
| `make mbist-netlist` | MBIST started and read through the TAP on both levels' netlists (Verilator), clean and with a planted fault |
| `make gds-fcc_bank`, `make signoff-fcc_bank` | the partition to GDS and its views, then its whole sign-off run |
| `make eco-fcc`, `make eco2-fcc`, `make final-fcc`, `make signoff-top-fcc` | the top's two ECO rounds on the routed database, its GDS and its sign-off run |
| `make picture-fcc` | the top's routed picture |
| `make handoff` | hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make check-handoff`, `make check-handoff-faults` | the views read back: each LEF against its Liberty at every corner, and each netlist with its SPEF and every mode's SDC; the faulty views in `tests/cases/` must fail |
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

Each miss of a sign-off run stands in `signoff/pending` with its best figure and cause, and each miss of the
project's own checks under a key of its own there. The figures are those of the top with the repairs, with no ECO
round (runs/route-fcc-15.rst), with the earlier best named in each row.

- Top setup: -90.0 ps on the MBIST address and check lines to partition 7, each driven by one register along the
  row, and -87.1 ps of output setup at `lk_tile_lost`; flat timing reads the MBIST address path at -127.6 ps. No ECO
  round was streamed: the one that ran, with global routes that are not resistance-aware, took the worst path to
  -297.6 ps (runs/route-fcc-15.rst). The rebuild of runs/route-fcc-9.rst read -123.1 ps at `u_bank7/read_half`
  after two ECO rounds.
- Top hold: -12.8 ps at FF between two registers of the window counter, whose clocks arrive 108.8 ps apart once
  routed, and -9.8 ps at SS from `fill_first`; no ECO round repaired them.
- Detailed route: 417 markers after 20 passes at 14 threads (5 hours 3 minutes), 408 of them `Rect Only` on the
  clock trunk's double-width nets, and one short (`VSS` to a signal at the eastern relay's east end), on which lvs
  and routing fail (runs/route-fcc-14.rst).
- drc: 187 markers of two rules that the kit forbids (a width of an even multiple of the minimum, and bends), all
  along the trunk's double-width wires. The tree stage now uses double spacing alone (commit afc4829); not yet
  routed, so its effect on clock slew and port skew is not known.
- Port skew of the exit latches: 55.2 ps at SS, 62.7 ps at FF (at most 50), down from 64.4 ps with the wide trunk
  and inverter-pair pads; clock slew now passes (runs/route-fcc-14.rst).
- Core skew over both levels' registers (own check): 113.8 ps against 100, with no ECO round to balance the branches
  on routed parasitics (96.3 ps on the rebuild after its rounds).
- 30 slew pins over 320 ps at SS (worst 932.0 ps at `wire41185/A`), with no ECO round to repair them (2 on the
  rebuild after its rounds).
- The release run (`make signoff`) has not taken the top to its end: one top iteration with the resistance-aware
  layer assignment takes more than a session on this machine (detailed route 5 hours 3 minutes at 14 threads, an
  ECO round about 3 hours; runs/route-fcc-14.rst, runs/route-fcc-15.rst).
- Sign-off's drc runs on 468 of the die's 2,340 windows (the command's sample).
- The partition's power grid leaves out the vias of one M5 strap at column 1's pin edge and at the east end of the
  gap's rows (runs/route-fcc_bank-3.rst); grid and IR pass without them.
- The top's cell count after placement is over the planned 28,000, mostly repeaters on the broadcast, the
  collection chains and every wire over 100 um; the relays add 1,098 flops and their inverters. Sign-off's `size`
  check passes.

## Known weaknesses

These were found by reasoning, by review or by the checks above and are not yet answered by a run.

- Surviving mutant 100 of the top flips an MBIST element bit only outside the March states, which changes only the
  data pins of disabled macros; the interface says nothing of them. It stays a survivor.
- The reference model has no two-edge offset of the window after a test-mode reset; the bench's scoreboard adds it.
- The repairs' tests leave some cases open (runs/bench-repairs.rst): no port shows the instruction register's update
  edge; the drain check is aimed at a ready rising at the start edge after a swap and after a core reset, not at a
  run that wins a swap or a release that meets a start; the `trst_n` case tries one delay; release_error's clear is
  tested in functional mode only.
- The proofs' faulty tile controllers are rejected by induction counterexamples, which can start from an
  unreachable state, so a rejection does not show a reachable failing trace.
- The broadcast relays' regions are centred 37% of the row from each end by a wire-delay estimate of about 1 ps a
  micron (flow/fcc/floorplan.tcl); no routed figure checks that estimate yet.
- `lk_ready`, the top's control reset and the MBIST command bus are each driven by a single register along the row
  and depend on where the placer puts it and on the flow's buffering; on the rebuild the MBIST bus to partition 7
  missed by 99.4 ps before the ECO rounds and by 2.0 ps after them, and on the top with the repairs, with no ECO
  round, by 90.0 ps at the partition's pin and 127.6 ps flat (runs/route-fcc-15.rst).
- The tile controller's `fill_ready` reaches the fill path's beat checks and returns to the tile controller in one
  cycle, across the partition row both ways (`flow/fcc/row_crossings.txt`).
- The top's placement and tree stages still call `optimize_mirroring`, which broke the partition's repeatability.
  The top's tree and global-route stages gave the same figures at four and ten threads from the same placement
  (runs/route-fcc-11.rst); a repeat at one thread count has not been run.
- The ECO rounds' detailed route takes 66 to 77 minutes for 137 to 440 changed nets; the first round of the rebuild
  of runs/route-fcc-9.rst stopped at its tenth pass with 5 markers, which the second cleared. With resistance-aware
  incremental routes the rounds' detailed routes stopped at their tenth pass with 2,279 and 2,227 markers: the
  likely cause, not proven, is that the incremental global route takes the rounds' nets up to M6 where the routed
  wires leave no room (runs/route-fcc-10.rst). The ECO stages' run-again after DRT-1231 (commit 8e029dc) got past
  such a stop in both rounds. The ECO rounds' global routes now leave the resistance-aware layer assignment out
  (commit 4189c97). The first round on the top with the repairs, so routed, took 2 hours 57 minutes (2 hours 39
  minutes of detailed route, 11 passes), cut the markers from 417 to 174 but left 14 shorts, and lost 208 ps of
  setup (-297.6 ps at `lk_tile_lost`, where a BUFx2 of the round's slew repair drives 45.4 fF over 179 um) and 15
  ps of hold; it was not streamed (runs/route-fcc-15.rst). Neither setting of the flag has given an ECO round that
  both routes clean and keeps setup on this floorplan.
- A top iteration does not fit a session on this machine: the detailed route alone took 5 hours 3 minutes at 14
  threads (runs/route-fcc-14.rst), and more than five hours at ten without ending (runs/route-fcc-13.rst). Its later
  passes gain little from the threads. Without the resistance-aware layer assignment on the incremental global
  routes the route was 98 minutes (runs/route-fcc-9.rst), but trial E read -430.7 ps at global route without it
  (runs/route-fcc-14.rst).
- The clock trunk's rule of double width and spacing (commit e24d0b6) left 408 `Rect Only` markers on the trunk's
  and its pads' nets after 20 passes (runs/route-fcc-14.rst), and sign-off's drc found 187 markers of the kit's
  width and bend rules along the trunk (runs/route-fcc-15.rst). The tree stage now uses double spacing alone
  (commit afc4829); no top has been routed with it, so whether clock slew and port skew keep their gains is not
  known.
- Trial E shows that nets routed again without the resistance-aware layer assignment can come back on slow layers
  (a 540 ps wire, runs/route-fcc-14.rst), and the ECO round of runs/route-fcc-15.rst shows it in an ECO round.
- The tree's wide trunk and inverter-pair pads (runs/route-fcc-11.rst) cost 65 ps of setup at global route on the
  fill path's crossing in their trial. Routed on the top with the repairs, clock slew passes and port skew fell to
  55.2 ps at SS (runs/route-fcc-14.rst), still over 50 ps.
- The views time a partition's inputs from its own clock pin; flat timing reads two paths into partition 7 about
  60 ps worse than the views (runs/route-fcc-9.rst). The cause has not been looked into.
- The TAP's instruction and data shift registers have no reset; IEEE 1149.1 does not ask for one.
- The top's synthesised netlist is 36% SLVT before repair and 29.8% after placement, against the limit of 28%.
- The top's cell count (25,239 synthesised) is 80% over the estimate of 14,000, though under the ceiling of 28,000;
  most of it is the 32 port stages, their delay lines and the collection chains.
