# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7, with 42 SRAM macros, each SRAM clock gated by its own accesses, and, at `LANES` = 4, about 112,000 synthesized cells. It comes in two speed grades from one commit and one netlist: `lmf` at 1.4 GHz (714 ps) for a DDR5-5600 controller and `lmf_6400` at 1.6 GHz (625 ps) for a DDR5-6400 one, each with its own layout and hand-off views, both taking the same place in the chip (the specification, Grades).

![Routed layout of lmf, run signoff-12: macros by group, the spare cell clusters, the M7 stripes and the pins by side](runs/bucket-layout.png)

## Targets and results

`runs/` records each run with its commit. signoff-12 built both grades from a clean checkout of 70bf48b with an empty build folder, and its layouts equal the working builds of the mended RTL (bucket-1, bucket-2) byte for byte; `lmf`'s figures are signoff-13's, the command's run of `lmf` on that build. The core is frozen at 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2) from 62% starting utilization at the RTL freeze of release 1.0, for both grades. `runs/grade.rst` records how the DDR5-6400 grade was closed, `runs/spares.rst` how release 1.6 added spare cells, and `runs/bucket.rst` how release 1.7 mended the bucket buffer.

| Target | Limit | `lmf` (714 ps) | `lmf_6400` (625 ps) | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | the grade's period, 20 ps uncertainty, 5% derates | +18.0 ps WNS; TNS 0 | +3.8 ps WNS; TNS 0 | signoff-13, signoff-12 |
| Hold at FF, TT and SS | 8 ps uncertainty | +12.1, +19.7, +24.6 ps (`func`; `shift` +12.1, +19.7, +24.6 ps) | +9.0, +10.5, +18.4 ps (`func`; `shift` +9.3, +10.6, +15.2 ps) | signoff-13, signoff-12 |
| Shift mode | 5 ns | setup +2,466.2 ps at SS | setup +2,581.1 ps at SS | signoff-13, signoff-12 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, other 360 ps, CSR 785 ps of `clk_csr`, in both grades; output hold from the partner's late latency | sdc, constrained, exceptions and port skew pass; output `-min` -47.2 / -46.2 ps at SS, -25.8 / -25.2 at FF, -34.1 / -32.5 at TT on `clk` / `clk_csr` | the same checks pass; -43.3 / -52.2 ps at SS, -24.7 / -29.8 at FF, -34.8 / -37.7 at TT | signoff-13, signoff-12, `make views` |
| Skew across flops and SRAM clock pins | 60 ps | 40.5, 29.3, 31.4 ps at SS, FF, TT on `clk`; 4.5 ps on `clk_csr` | 38.9, 31.3, 33.1 ps on `clk`; 11.9 ps on `clk_csr` | own-13, signoff-12, check-clock |
| Insertion delay at SS | 380 ps on `clk`, 450 ps on `clk_csr` | 329.5 ps, 305.6 ps | 344.2 ps, 356.5 ps (the divider gate's clock delayed after the tree) | own-13, signoff-12, check-clock |
| Hold buffers | under 7% of cell area; RVT in `lmf` | 4.20% (11,172 cells), every one RVT | 4.80% (12,874 cells) | own-13, signoff-12, check-hold-area |
| SLVT share | at most 11% of cells in `lmf`, 32% in `lmf_6400`, spares apart | 9.07% | 22.34% | own-13, signoff-12, check-slvt |
| Spare cells | a cluster within 40 um of every core point; RVT; nothing else moved | 28 clusters of 26 cells (728, 83.7 um2); 34.8 um; frozen check passes, 700 cells added, 317 nets rerouted | 28 clusters of 26 cells; 38.1 um; frozen check passes, 700 cells added, 467 nets rerouted | signoff-13, signoff-12, spare stage |
| Static IR drop per rail | 2%, SRAMs at 1, 2, 3 mW (`lmf_6400`: 1.15, 2.29, 3.43 mW); the release aims at 1.75% | VDD 1.59% (11.2 mV), VSS 0.83% (5.8 mV) | VDD 1.69% (11.8 mV), VSS 0.93% (6.5 mV) | signoff-13, signoff-12 |
| Power on the workload | none | 139.7 mW at TT; leakage 5.61 mW at TT; SRAMs 78.1 mW (estimate); 129.5 mW at SS | 160.9 mW at TT; leakage 5.80 mW at TT; SRAMs 88.7 mW (estimate) | signoff-13, signoff-12, power-ss-5 |
| Cells | one sign-off run fits about 110,000 synthesized | 112,047 synthesized, 64.0% starting utilization in the frozen core; 74.2% after routing, spares in | the same netlist; 74.8% after routing | signoff-13, signoff-12 |
| Routing, DRC and LVS | M1 to M7, a third of M7 free, no violations | 0 router violations; DRC 0; LVS passes | 0 router violations; DRC 0; LVS passes | signoff-13, signoff-12 |
| Scan, reset, equivalence | 16 chains flushed; no control output unknown; netlist equal to the RTL | pass, spares in | pass, spares in | signoff-13, own-13, signoff-12, check-scan, check-xprop |
| Timing models | within 5 ps of flat timing | at most 2.5 ps optimistic | at most 2.3 ps optimistic | own-13, signoff-12, check-model |
| Flat timing in the chip | four engines at the grade's period | lowest boundary hold +50.1, +16.5, +34.2 ps at SS, FF, TT; no listed miss | lowest boundary hold +44.6, +9.5, +24.7 ps at SS, FF, TT (`s_axil_wready` at FF); no listed miss | own-13, signoff-12, check-chip |
| Abstract | pins by side, M7 stripes open, supply alone on M8 and M9 | pass | pass, pins equal to `lmf`'s | own-13, signoff-12, check-lef |
| Throughput, anchor latency | 1,000 bytes per lane per 1,000 cycles; at most 11 cycles to the AR handshake | 4,000 bytes per 1,000 cycles at 4 lanes; 11 cycles (the bench's own count, to the AR register, 10) | the same at 625 ps | signoff-13, signoff-12, bench; latency-1 |
| Bench, coverage, mutants | every run; 90% of lines and branches; 85% of 30, 70% of 20 in control | 15 of 15; 99.9% and 99.2%; 96.7% and 90.0% | 15 of 15 at 625 ps; 99.9% and 99.2%; 96.7% and 90.0% | signoff-13, signoff-12 |

## Sign-off

Release 1.7 (commit 70bf48b) is **signed off** for both grades. signoff-12 built both grades from a clean checkout with an empty build folder and ran `make signoff SIGNOFF_ARGS=--record`: `lmf_6400` ended SIGNOFF PASS with 29 checks passed and every own check of that grade passed. The sign-off command's run of `lmf` on the same build ended SIGNOFF PASS with 29 checks passed in signoff-13, run alone, and `lmf`'s own checks passed after it, the chip-context check among them (own-13). With the renewed record of both grades (commit c22bd0e), `signoff run signoff/NAME.toml --release` ended SIGNOFF PASS with 30 checks passed for `lmf` (release-11, 98 min 18 s) and for `lmf_6400` (release-12, 98 min 51 s), the record and frozen checks among them, and `make check-own-fails` saw all 19 own checks fail on their bad inputs (fails-11). `signoff/pending` is empty. `doc/integration.rst` gives what the chip must do for either grade, the spare cells and the procedure of a metal-only change, and the power at every corner; `doc/releases.rst` holds releases 1.0 to 1.7.

## Open items

The documents, RTL, bench, constraints, flow and own checks are complete for both grades, and these items stay open:

- Starting utilization in the frozen core is 64.0% against the 62% that fixed the outline at RTL freeze. The bucket buffer's slot positions added 916 um2 of cells after the freeze, the outline and die area stay as the limits fix them, and the floorplan check now holds the core to the freeze's outline and only reports the present figure (DR-26, `runs/bucket.rst`, fp-1). Utilization after routing rose to 74% and 74.8%.
- The spare stage reroutes more than the tie nets. Beside the 28 tie nets the router moved 317 nets in all in `lmf` and 467 in `lmf_6400` (the frozen checks of signoff-13 and signoff-12), by a track or two. Every limit holds, but the plan wanted the tie nets alone (DR-21, `runs/spares.rst`, spare-1 and spare-2).
- The procedure of a metal-only change in the integration notes has not been carried out on a real change, so the sign-off configuration it gives for one is untried. The bucket buffer's mend was laid out anew instead, so no ECO script or patch was written for it.
- `lmf_6400` closes with little margin: setup +3.8 ps at SS (`s_axis_tdata[7]` into the stream register) and hold +9.0 ps at FF. The divider gate meets only because one buffer delays its clock pin after the tree, and `clk_csr` with it (`runs/grade.rst`, grade-5). Its SLVT share is 22.3%, since its closure rests on its repair's threshold swaps, and no stage recovers threshold voltage by slack (DR-18).
- Power at SS and FF was read again only for `lmf` at SS (power-ss-5, 129.5 mW). The other SS and FF figures in the integration notes are release 1.6's layouts' (power-ss-3, power-ff-3, power-ss-4, power-ff-4): two further runs beside the sign-off would not fit the machine's memory. The SRAMs are read at their one typical view, and the kit has no fast and hot corner, so the worst case (FF dynamic with SS leakage) is an estimate.
- The chip-context check clocks the partners at ideal latencies on leaf buffers of at most 16 clock pins, without wire parasitics, so it shows a chip balanced to the stated latencies, not a real clock tree.
- VDD reads more than VSS at the delay lines' register files in both grades (11.2 mV against 5.8 mV on VSS in `lmf`, and 11.8 mV against 6.5 mV in `lmf_6400`), because the column stands by the stream pins, 20 to 30 um from the nearest VDD bumps, with a VSS bump above it (`runs/power.rst`, `runs/grade.rst`).
- SRAM clock gates stand apart from their pins where legalization found no row beside the pin (up to 22.7 um in release 1.6's layouts; not measured again). They are timed there and skew meets its limit.
- The SRAM views are the kit's placeholders with a typical timing view only, so every SRAM timing and power figure, the drop among them, is an estimate.
- Three mutants of the draw survive. Survivor 27 changes a position compare in `u_verify` only from byte 4,194,304 on, which no run reaches in the bench's time. Survivor 106 moves the verifier's fetch round-robin pointer in cycles without a pick, changing only the fetch order between engines, which the interface leaves free. Survivor 96, new in this draw, loads `u_hash.hash_position` on every edge instead of only after a term: `term_position` changes only at an edge that sets `term_valid`, so the register already holds it in every other cycle, and by reasoning the mutant is equivalent and no test can catch it. The extra benches are not counted in the release's figure.
- By reasoning, the bench accepts a match that stops within 64 bytes of the 16 KiB horizon, since the interface gives no cycle-exact window position. No run reaches the high position bits. The check of a job ending part-way into a window row needs a fetch held 3 or 4 cycles, to be retuned if the verifier's pipeline changes. The extra context bench would miss a leak needing a pool state its churn does not reach. `lmf_wb_tb` checks bucket reads, write-backs and counters, not match words.
- At `LANES` = 8, which is not built, the 16-entry pool fills and the workload and repeat runs miss some findable matches. `lmf_wb_tb` passes at 8 on a copy of the RTL (`tests/bench_lanes.sh`).

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` gives their versions and which tool runs each step.

`GRADE=lmf` (the default) or `GRADE=lmf_6400` picks the grade of every layout, view and check target; both lay out the one synthesized netlist, each in `build/GRADE/`.

| Command | Does |
|---|---|
| `make test` | the CI test: a dry run of `test` and `signoff` that must start no tool, sign-off's lock, design and bench checks of both grades with coverage and mutants under `lmf` (the RTL and bench are the grades' own), and both grades' flows side by side through the hold ECO and the spare stage, each with its early check, layout and frozen checks and equivalence of the final netlist. The last whole CI run, ci-16 at commit 34b062f with coverage and mutants, passed in 50 min 1 s, over the 30-minute aim. CI reports only the whole time. Coverage and mutants under `lmf` run beside both grades' flows and share the cores with them: in ci-14 the sign-off subsets took about 25 min beside a sign-off run, `lmf`'s mutant check 22 min of it, and ci-12, the last whole run without them, took 24 min 5 s |
| `make signoff` | both grades to the hand-off views, side by side, then for each grade the sign-off command's whole run and its own checks, 157 minutes from an empty build folder in signoff-11; the command's run of `lmf` alone takes 92 min (signoff-13). A whole run does not fit the machine's memory beside a CI run or another grade's chip-context check. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lint` | Verilator's lint of the RTL |
| `make latency` | each anchor's latency to its AR handshake, from a probe of the RTL in Verilator over three random streams (the bench counts to the edge that loads the AR register) |
| `make synth` | synthesis into `build/lmf/synth/`, at `lmf`'s period, for both grades |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `spares`, `final` | layout stages into `build/GRADE/`, each restarting from the one before when its inputs change. `eco` is the hold ECO on the routed database (`flow/eco_hold.tcl`), `spares` the spare cells after it (`flow/spares.tcl`), and `eco-def` writes the hold ECO's DEF for the frozen check; the grade's own settings and hooks are in `flow/GRADE/` |
| `make views` | the hand-off views into `build/GRADE/views/`, with an SDC for each corner and mode and the spare cells' list (the integration notes name each) |
| `make power-corners`, `power-tt`, `vt-slack` | power on the workload at SS and FF (and TT) by configurations of their own, split by threshold voltage and kind with the worst-case estimate, and the LVT and SLVT cells by slack at SS (`runs/power.rst`) |
| `make read-paths` | one path in full, the worst setup ends by kind, a slack histogram and the threshold mix of a saved stage (`READ_STAGE=place`, `cts` or `grt`; `READ_FROM=`, `READ_TO=`) |
| `make check-floorplan` | placement against the floorplan and scan targets |
| `make check-lef` | the abstract against the integration notes |
| `make check-model` | each model against flat timing (`runs/model.rst`) |
| `make check-chip` | the four engines in the chip at the grade's period, flat and with the models (`runs/chip.rst`) |
| `make report-path` | one path at SS stage by stage (`PATH_FROM=`, `PATH_TO=`) |
| `make equiv` | a netlist (`NETLIST=`) against the RTL |
| `make check-own` | the project's own checks of both grades (`check-own-grade` for one; `check-ir` runs only while `signoff/pending` lists the command's ir check of that grade) |
| `make check-own-fails` | each own check on a bad input, passing when every one fails, `lmf`'s views in the DDR5-6400 grade's chip, a non-RVT hold buffer in `lmf` and a non-RVT spare among them (`runs/checks.rst`) |
| `tests/dry_run.sh TARGET...` | `make -n` of each target with every tool replaced by a recording stub; fails if any tool was started |
| `tests/bench_lanes.sh LANES TOP PLUSARGS...` | an extra bench built on a copy of the RTL with `LANES` set, in `build/lanesLANES/TOP/`, and run once for each plusargs argument |
| `make picture-layout`, `picture`, `picture-place-small`, `picture-final` | the picture above (`scripts/draw_layout.py`) and OpenROAD's pictures of the placed and routed layout |

`scripts/power_groups.py`, `scripts/ir_regions.py` and `scripts/ir_path.py` split a sign-off run's power and voltage maps by group, tile and layer (`runs/power.rst`). `build/` may be a link to a cache, since every result rebuilds from the committed files.
