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

**Status: the partition is signed off; the design is not.** `fcc_bank`, rebuilt with a gap between its macro
column pairs and an ECO that buffers slow nets at the macro columns, ends its whole `signoff` run in SIGNOFF PASS
(runs/route-fcc_bank-3.rst, recorded in runs/signoff.csv). The top was rebuilt on those views to global route
without overflow, with -11.4 ps left at one clock gate enable, and routed without a marker (runs/route-fcc-3.rst);
its ECO had not ended when the session stopped, so it has no GDS or sign-off run yet. The top gained a broadcast relay register in each half of the row after its
first global route missed by 202 ps (runs/route-fcc.rst), which makes the latency 9 cycles (bound 10); the RTL
change after freeze has that record as its reason. The RTL was frozen at commit 844c2b0 and changed after that only
by commit 79ae027 (the relay); the outlines in doc/plan.rst (Fixed outlines) hold.

## Targets and results

Figures come from the run named in each row. The function figures come from the RTL of commit 79ae027 (signoff
`--only lock,design,bench,coverage,mutants` of the top, and the partition's whole run of record); the partition's
first placement from commit 4f51feb, its rebuild with the column gap and its sign-off from the flow of commit
773b60d; the top's latest placement, tree and global route from the RTL of commit 79ae027 and the flow of commit
07ab835 (the partition's RTL is the same in all of them). Timing at this stage is at SS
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
| Top worst setup after the tree and repair, with the relay | no worse than -50 ps | -43.3 ps (fill beat clock gate enable), hold -6.0 ps, in both values of test_mode | runs/route-fcc-3.rst |
| Top global route overflow | none | 0 (21.2% of the resources used) | runs/route-fcc-3.rst |
| Partition starting utilisation | 53% | 53.0% (55% placed) | runs/placement-fcc_bank.rst |
| SLVT share | at most 28% of cells | partition 25.7%, top 29.8% (over the limit on its own), 26.4% of the design as a whole (placed) | runs/placement-fcc_bank.rst, runs/placement-fcc.rst, `make checks-placed` |
| Mutants, partition | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | signoff `mutants`, `fcc_bank.toml` |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | signoff `mutants`, `fcc.toml` |
| Coverage, partition | 90% lines and branches | 117 of 117 lines, 28 of 28 branches | signoff `coverage`, `fcc_bank.toml` |
| Coverage, top | 90% lines and branches | 98.7% of lines, 91.9% of branches | signoff `coverage`, `fcc.toml` |
| MBIST on the netlists, through the TAP | pass on every macro, at most 12,000 core cycles | pass, 5,159 cycles, 9,111 from start to status read (the top's synthesised netlist with the signed-off partition's final netlist); the planted fault is reported | `make mbist-netlist SIM_NETLISTS=...` |
| No control output unknown after reset | none | none in 2,220 cycles (the same netlists); the AXI reset fault case fails | `make fourstate SIM_NETLISTS=...` |
| Scan chains | at most 400 flops, within 5% | partition 349, 349, 349, 350; top 18 of 342 or 343, 1 lockup and 50 exit latches | runs/route-fcc_bank-3.rst, runs/route-fcc-3.rst |
| Top setup after global route | met | -11.4 ps (fill beat clock gate enable), hold +5.0 ps, in both values of test_mode | runs/route-fcc-3.rst |
| Top clock skew over both levels' registers | at most 100 ps | 71.0 ps SS, 65.8 ps FF (after the tree, placement parasitics) | runs/route-fcc-3.rst |
| Top detailed route | no marker | 0 markers, no antenna violation (84 minutes at six threads) | runs/route-fcc-3.rst |
| Top hold, IR drop, DRC, LVS; flat timing and skew across both levels | see the limits | not run on a final top | |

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

- The top's ECO, GDS and sign-off run (`make signoff-top-fcc`, with `FCC_BANK_SIGNOFF` naming the
  partition's sign-off folder) and the project's own checks on its final netlists (`make checks`, `make scan-shift`,
  `make fourstate`, `make mbist-netlist`). `make signoff` (the release run) and `make handoff` for the top have not
  run to an end.
- The fill beat's clock gate enable misses by 11.4 ps at global route: the gate clocks its 276 registers about
  213 ps before their mean arrival, and its enable logic stands 195 um away (runs/route-fcc-3.rst).
- The partition's power grid leaves out the vias of one M5 strap at column 1's pin edge and at the east end of the
  gap's rows (runs/route-fcc_bank-3.rst); grid and IR pass without them.
- The top's delay buffers on the clock tree shared their names with their nets, so the SPEF reader dropped those
  nets' parasitics in the routed top; the balance step now names them apart, untried (runs/route-fcc-3.rst).
- The top was built on the partition's views from before its last ECO; they differ from the signed-off views by a
  fraction of a picosecond in some arcs (runs/route-fcc-3.rst).
- The top's cell count after placement is over the planned 28,000, mostly repeaters on the broadcast and the
  collection chains; the relays add 1,098 flops and their inverters.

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
