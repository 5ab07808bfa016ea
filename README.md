# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7, with 42 SRAM macros, each SRAM clock gated by its own accesses, and, at `LANES` = 4, about 109,000 synthesized cells. It comes in two speed grades from one commit and one netlist: `lmf` at 1.4 GHz (714 ps) for a DDR5-5600 controller and `lmf_6400` at 1.6 GHz (625 ps) for a DDR5-6400 one, each with its own layout and hand-off views, both taking the same place in the chip (the specification, Grades).

![Routed layout of lmf, run signoff-11: macros by group, the spare cell clusters, the M7 stripes and the pins by side](runs/spares-layout.png)

## Targets and results

`runs/` records each run with its commit. signoff-11 built both grades from a clean checkout of ef1451e with an empty build folder; its layouts equal the working builds of that commit byte for byte, and its `lmf_6400` layout equals release 1.5's through the hold ECO (spare-3). The core is frozen at 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2) from 62% starting utilization at the RTL freeze of release 1.0, for both grades. `runs/grade.rst` records how the DDR5-6400 grade was closed and `runs/spares.rst` how release 1.6 added spare cells and brought `lmf`'s threshold voltage back.

| Target | Limit | `lmf` (714 ps) | `lmf_6400` (625 ps) | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | the grade's period, 20 ps uncertainty, 5% derates | +25.2 ps WNS; TNS 0 | +1.8 ps WNS; TNS 0 | signoff-11 |
| Hold at FF, TT and SS | 8 ps uncertainty | +11.0, +14.8, +16.5 ps (`func`; `shift` +11.0, +13.2, +16.7 ps) | +7.4, +10.9, +22.3 ps (`func`; `shift` +7.7, +11.5, +22.3 ps) | signoff-11 |
| Shift mode | 5 ns | setup +2,443.7 ps at SS | setup +2,587.8 ps at SS | signoff-11 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, other 360 ps, CSR 785 ps of `clk_csr`, in both grades; output hold from the partner's late latency | sdc, constrained, exceptions and port skew pass; output `-min` -50.6 / -45.0 ps at SS, -27.0 / -25.2 at FF, -31.4 / -32.5 at TT on `clk` / `clk_csr` | the same checks pass; -50.1 / -50.6 ps at SS, -26.7 / -28.9 at FF, -35.4 / -36.6 at TT | signoff-11, `make views` |
| Skew across flops and SRAM clock pins | 60 ps | 46.2, 30.1, 35.8 ps at SS, FF, TT on `clk`; 6.1 ps on `clk_csr` | 40.1, 29.0, 31.9 ps on `clk`; 3.2 ps on `clk_csr` | signoff-11, check-clock |
| Insertion delay at SS | 380 ps on `clk`, 450 ps on `clk_csr` | 331.7 ps, 306.5 ps | 328.8 ps, 345.3 ps (the divider gate's clock 38 ps later) | signoff-11, check-clock |
| Hold buffers | under 7% of cell area; RVT in `lmf` | 4.29% (10,588 cells), every one RVT | 4.44% (11,126 cells) | signoff-11, check-hold-area |
| SLVT share | at most 11% of cells in `lmf`, 32% in `lmf_6400`, spares apart | 9.15% | 24.40% | signoff-11, check-slvt |
| Spare cells | a cluster within 40 um of every core point; RVT; nothing else moved | 28 clusters of 26 cells (728, 83.7 um2); 35.6 um; frozen check passes, 700 cells added, 305 nets rerouted | 28 clusters of 26 cells; 35.0 um; frozen check passes, 700 cells added, 346 nets rerouted | signoff-11, spare stage |
| Static IR drop per rail | 2%, SRAMs at 1, 2, 3 mW (`lmf_6400`: 1.15, 2.29, 3.43 mW); the release aims at 1.75% | VDD 1.58% (11.1 mV), VSS 1.05% (7.4 mV) | VDD 1.67% (11.7 mV), VSS 0.97% (6.8 mV) | signoff-11 |
| Power on the workload | none | 139.4 mW at TT, 129.1 at SS, 157.9 at FF; worst case 159.2 mW (FF dynamic, SS leakage); SRAMs 78.1 mW at every corner (estimate); leakage 5.60 mW at TT, 6.78 at SS | 161.2 mW at TT, 151.4 at SS, 183.2 at FF; worst case 185.7 mW; SRAMs 88.7 mW at every corner (estimate); leakage 5.82 mW at TT, 8.12 at SS | signoff-11, power-ss-3, power-ff-3 (`lmf`), power-ss-4, power-ff-4 (`lmf_6400`) |
| Cells | one sign-off run fits about 110,000 synthesized | 109,436 synthesized; 71.4% utilization after routing, spares in | the same netlist; 71.7% utilization after routing | signoff-11 |
| Routing, DRC and LVS | M1 to M7, a third of M7 free, no violations | 0 router violations; DRC 0; LVS passes | the same | signoff-11 |
| Scan, reset, equivalence | 16 chains flushed; no control output unknown; netlist equal to the RTL | pass, spares in | pass, spares in | signoff-11, check-scan, check-xprop |
| Timing models | within 5 ps of flat timing | at most 2.2 ps optimistic | at most 1.0 ps optimistic | signoff-11, check-model |
| Flat timing in the chip | four engines at the grade's period | lowest boundary hold +60.9, +18.6, +37.6 ps at SS, FF, TT; no listed miss | lowest boundary hold +48.2, +14.2, +28.3 ps at SS, FF, TT; no listed miss | signoff-11, check-chip |
| Abstract | pins by side, M7 stripes open, supply alone on M8 and M9 | pass | pass, pins equal to `lmf`'s | signoff-11, check-lef |
| Throughput, anchor latency | 1,000 bytes per lane per 1,000 cycles; at most 11 cycles to the AR handshake | 4,000 bytes per 1,000 cycles at 4 lanes; 11 cycles | the same at 625 ps | signoff-11, bench; latency-1 |
| Bench, coverage, mutants | every run; 90% of lines and branches; 85% of 30, 70% of 20 in control | 15 of 15; 99.8% and 99.1%; 96.7% and 95% | 15 of 15 at 625 ps; 99.8% and 99.1%; 96.7% and 95% | signoff-11 |

## Sign-off

Release 1.6 (commit ef1451e) is **signed off**. The sign-off command's whole run of both grades on a clean checkout with an empty build folder (signoff-11) ended SIGNOFF PASS for `lmf` and for `lmf_6400`, every own check of both grades passed with no listed miss in the chip context, and `signoff/pending` is empty. The release run of `lmf` on that build, at commit c6787a7 with the renewed record, ended SIGNOFF PASS with 30 checks passed, the frozen and record checks among them (release-9); the release run of `lmf_6400` ended SIGNOFF PASS with 30 checks passed too (release-10), and every own check failed on its bad input, 19 of 19, the new cases hold-vt and spare-vt among them (fails-10). The drop is 1.58% and 1.67% on VDD, 1.05% and 0.97% on VSS, against the release's aim of 1.75%. `doc/integration.rst` gives what the chip must do for either grade, the spare cells and the procedure of a metal-only change, and the power at every corner; `doc/releases.rst` holds releases 1.0 to 1.6.

## Open items

The documents, RTL, bench, constraints, flow and own checks are complete for both grades, and these items stay open:

- The spare stage reroutes more than the tie nets. Beside the 28 tie nets the router moved 277 signal nets in `lmf` and 318 in `lmf_6400` by a track or two, four clock nets among them in each grade. In `lmf_6400` that moved the register nearest the mean and the grade's output hold budget in `shift` at SS from -43.8 to -48.0 ps. Timing before and after the stage agrees within 0.1 ps by the flow's extraction and every limit holds, but the plan wanted the tie nets alone (DR-21, `runs/spares.rst`, spare-1 and spare-2).
- The procedure of a metal-only change in the integration notes has not been carried out on a real change, so the sign-off configuration it gives for one is untried.
- `lmf_6400` closes with little margin: setup +1.8 ps at SS (`rst_n` into the CSRs' reset tree) and hold +7.4 ps at FF. The divider gate, which captures `rst_n` at its own clock pin, meets only because one buffer delays that pin by 38 ps after the tree, and `clk_csr` with it (`runs/grade.rst`, grade-5). Its SLVT share stays at 24.4%, since its closure rests on its repair's threshold swaps, and no stage recovers threshold voltage by slack (DR-18): 8,885 of its SLVT cells keep under 50 ps at SS (vtslack-4).
- The power at SS and FF reads the SRAMs at their one typical view, and the kit has no fast and hot corner, so the worst case (FF dynamic with SS leakage) is an estimate.
- The chip-context check clocks the partners at ideal latencies on leaf buffers of at most 16 clock pins, without wire parasitics, so it shows a chip balanced to the stated latencies, not a real clock tree.
- VDD reads more than VSS at the delay lines' register files in both grades (11.1 and 11.7 mV against VSS's worst tiles of 7.4 and 6.8 mV), because the column stands by the stream pins, 20 to 30 um from the nearest VDD bumps, with a VSS bump above it (`runs/power.rst`, `runs/grade.rst`).
- SRAM clock gates stand up to 22.7 um from their pins where legalization found no row beside the pin. They are timed there and skew meets its limit.
- The SRAM views are the kit's placeholders with a typical timing view only, so every SRAM timing and power figure, the drop among them, is an estimate.
- Two mutants survive in `u_verify`. One changes a position compare only from byte 4,194,304 on, about 29 s of simulation for one run against the bench's 40 s for all twelve, so no run reaches it. The other moves the fetch round-robin pointer in cycles without a pick, changing only the fetch order between engines, which the interface leaves free. The extra bench of commit 2f28a09 catches survivor 30 of the new draw, a leaked context (mut-3), but a release does not count it.
- By reasoning, the bench accepts a match that stops within 64 bytes of the 16 KiB horizon, since the interface gives no cycle-exact window position. No run reaches the high position bits. The check of a job ending part-way into a window row needs a fetch held 3 or 4 cycles, to be retuned if the verifier's pipeline changes. The extra context bench would miss a leak needing a pool state its churn does not reach.
- At `LANES` = 8, which is not built, the 16-entry pool fills and the workload and repeat runs miss some findable matches.

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` gives their versions and which tool runs each step.

`GRADE=lmf` (the default) or `GRADE=lmf_6400` picks the grade of every layout, view and check target; both lay out the one synthesized netlist, each in `build/GRADE/`.

| Command | Does |
|---|---|
| `make test` | the CI test: a dry run of `test` and `signoff` that must start no tool, sign-off's lock, design and bench checks of both grades, and both grades' flows side by side through the hold ECO and the spare stage, each with its early check, layout and frozen checks and equivalence of the final netlist. The last CI run (ci-12) passed in 24 min 5 s on 15 cores |
| `make signoff` | both grades to the hand-off views, side by side, then for each grade the sign-off command's whole run and its own checks, 157 minutes from an empty build folder in signoff-11. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lint` | Verilator's lint of the RTL |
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
