# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7, with 42 SRAM macros, each SRAM clock gated by its own accesses, and, at `LANES` = 4, about 109,000 synthesized cells. It comes in two speed grades from one commit and one netlist: `lmf` at 1.4 GHz (714 ps) for a DDR5-5600 controller and `lmf_6400` at 1.6 GHz (625 ps) for a DDR5-6400 one, each with its own layout and hand-off views, both taking the same place in the chip (the specification, Grades).

![Routed layout of lmf_6400, run grade-8 (signoff-10 rebuilt it byte for byte): macros by group, the M7 stripes and the pins by side](runs/grade-layout.png)

## Targets and results

`runs/` records each run with its commit. signoff-10 built both grades from a clean checkout of 79507e9 with an empty build folder: its `lmf` layout equals gate-14 (the RTL of 428deee) and its `lmf_6400` layout equals grade-8 (commit 79507e9), byte for byte. The core is frozen at 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2) from 62% starting utilization at the RTL freeze of release 1.0, for both grades. `runs/grade.rst` records how the DDR5-6400 grade was closed.

| Target | Limit | `lmf` (714 ps) | `lmf_6400` (625 ps) | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | the grade's period, 20 ps uncertainty, 5% derates | +27.2 ps WNS; TNS 0 | +1.7 ps WNS; TNS 0 | signoff-10 |
| Hold at FF, TT and SS | 8 ps uncertainty | +11.0, +20.7, +30.2 ps (`func`; `shift` the same or better) | +7.1, +11.0, +22.3 ps (`func`; `shift` +7.5 ps at FF) | signoff-10 |
| Shift mode | 5 ns | setup +2,453.5 ps at SS | setup +2,589.8 ps at SS | signoff-10 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, other 360 ps, CSR 785 ps of `clk_csr`, in both grades; output hold from the partner's late latency | sdc, constrained, exceptions and port skew pass; output `-min` -49.3 / -45.3 ps at SS, -27.6 / -25.3 at FF, -35.4 / -32.7 at TT on `clk` / `clk_csr` | the same checks pass; -50.2 / -50.6 ps at SS, -27.3 / -28.9 at FF, -35.3 / -36.6 at TT | signoff-10, `make views` |
| Skew across flops and SRAM clock pins | 60 ps | 46.7, 31.1, 36.6 ps at SS, FF, TT on `clk`; 5.8 ps on `clk_csr` | 40.1, 29.0, 31.9 ps on `clk`; 3.2 ps on `clk_csr` | signoff-10, check-clock |
| Insertion delay at SS | 380 ps on `clk`, 450 ps on `clk_csr` | 333.2 ps, 307.9 ps | 328.8 ps, 345.3 ps (the divider gate's clock 38 ps later) | signoff-10, check-clock |
| Hold buffers | under 7% of cell area | 4.27% (10,604 cells) | 4.44% (11,126 cells) | signoff-10, check-hold-area |
| SLVT share | at most 32% of cells | 24.64% | 24.40% | signoff-10, check-slvt |
| Static IR drop per rail | 2%, SRAMs at 1, 2, 3 mW (`lmf_6400`: 1.15, 2.29, 3.43 mW); the release aims at 1.75% | VDD 1.60% (11.2 mV), VSS 1.16% (8.1 mV) | VDD 1.67% (11.7 mV), VSS 0.97% (6.8 mV) | signoff-10 |
| Power on the workload | none | 142.1 mW at TT, 78.1 mW in the SRAMs | 161.2 mW at TT, 88.7 mW in the SRAMs | signoff-10 |
| Cells | one sign-off run fits about 110,000 synthesized | 109,436 synthesized; 71.6% utilization after routing | the same netlist; 71.5% utilization after routing | signoff-10 |
| Routing, DRC and LVS | M1 to M7, a third of M7 free, no violations | 0 router violations; DRC 0; LVS passes | the same | signoff-10 |
| Scan, reset, equivalence | 16 chains flushed; no control output unknown; netlist equal to the RTL | pass | pass | signoff-10, check-scan, check-xprop |
| Timing models | within 5 ps of flat timing | at most 2.1 ps optimistic | at most 1.0 ps optimistic | signoff-10, check-model |
| Flat timing in the chip | four engines at the grade's period | lowest boundary hold +57.8, +16.9, +34.7 ps at SS, FF, TT; no listed miss | lowest boundary hold +48.2, +14.2, +28.3 ps at SS, FF, TT; no listed miss | signoff-10, check-chip |
| Abstract | pins by side, M7 stripes open, supply alone on M8 and M9 | pass | pass, pins equal to `lmf`'s | signoff-10, check-lef |
| Throughput, anchor latency | 1,000 bytes per lane per 1,000 cycles; at most 11 cycles | 4,000 bytes per 1,000 cycles at 4 lanes; 10 cycles | the same at 625 ps | signoff-10, bench |
| Bench, coverage, mutants | every run; 90% of lines and branches; 85% of 30, 70% of 20 in control | 15 of 15; 99.8% and 99.1%; 96.7% and 95% | 15 of 15 at 625 ps; 99.8% and 99.1%; 96.7% and 95% | signoff-10 |

## Sign-off

Release 1.5 (commit 79507e9) is **signed off**. The sign-off command's whole run of both grades on a clean checkout with an empty build folder (signoff-10) ended SIGNOFF PASS for `lmf` and for `lmf_6400`, every own check of both grades passed with no listed miss in the chip context, and `signoff/pending` is empty. The release runs on that build, at commit b9e3e80 with the renewed record, ended SIGNOFF PASS with 29 checks passed for `lmf` (release-7) and for `lmf_6400` (release-8), and every own check failed on its bad input, 17 of 17, the grade's own case among them (fails-9). The drop is 1.60% and 1.67% on VDD, 1.16% and 0.97% on VSS, against the release's aim of 1.75%. `doc/integration.rst` gives what the chip must do for either grade, `doc/releases.rst` holds releases 1.0 to 1.5, and `runs/grade.rst` the readings and attempts that closed the DDR5-6400 grade.

## Open items

The documents, RTL, bench, constraints, flow and own checks are complete for both grades, and these items stay open:

- `lmf_6400` closes with little margin: setup +1.7 ps at SS (`rst_n` into the CSRs' reset tree) and hold +7.1 ps at FF. The divider gate, which captures `rst_n` at its own clock pin, meets only because one buffer delays that pin by 38 ps after the tree, and `clk_csr` with it (`runs/grade.rst`, grade-5).
- `lmf`'s SLVT share rose from 10.92% to 24.64% with the RTL change of this release: the layout tool's repair after the tree ended on a pass that swapped 30,782 cells' threshold voltage for a 1.4 ps miss (gate-14). The share and its leakage (5.8 mW of 142.1 mW) are within every limit, but no setting keeps it down.
- The chip-context check clocks the partners at ideal latencies on leaf buffers of at most 16 clock pins, without wire parasitics, so it shows a chip balanced to the stated latencies, not a real clock tree.
- VDD reads more than VSS at the delay lines' register files in both grades (11.2 and 11.7 mV against VSS's worst tiles of 8.1 and 6.8 mV), because the column stands by the stream pins, 20 to 30 um from the nearest VDD bumps, with a VSS bump above it (`runs/power.rst`, `runs/grade.rst`).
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
| `make test` | the CI test: sign-off's lock, design and bench checks of both grades, and both grades' flows side by side through the hold ECO, each with its early check, layout checks and equivalence of the final netlist. The last CI run (ci-11) passed in 20 min 22 s on 15 cores |
| `make signoff` | both grades to the hand-off views, side by side, then for each grade the sign-off command's whole run and its own checks, 139 minutes from an empty build folder in signoff-10. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lint` | Verilator's lint of the RTL |
| `make synth` | synthesis into `build/lmf/synth/`, at `lmf`'s period, for both grades |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | layout stages into `build/GRADE/`, each restarting from the one before when its inputs change. `eco` is the hold ECO on the routed database (`flow/eco_hold.tcl`); the grade's own settings and hooks are in `flow/GRADE/` |
| `make views` | the hand-off views into `build/GRADE/views/`, with an SDC for each corner and mode (the integration notes name each) |
| `make read-paths` | one path in full, the worst setup ends by kind, a slack histogram and the threshold mix of a saved stage (`READ_STAGE=place`, `cts` or `grt`; `READ_FROM=`, `READ_TO=`) |
| `make check-floorplan` | placement against the floorplan and scan targets |
| `make check-lef` | the abstract against the integration notes |
| `make check-model` | each model against flat timing (`runs/model.rst`) |
| `make check-chip` | the four engines in the chip at the grade's period, flat and with the models (`runs/chip.rst`) |
| `make report-path` | one path at SS stage by stage (`PATH_FROM=`, `PATH_TO=`) |
| `make equiv` | a netlist (`NETLIST=`) against the RTL |
| `make check-own` | the project's own checks of both grades (`check-own-grade` for one; `check-ir` runs only while `signoff/pending` lists the command's ir check of that grade) |
| `make check-own-fails` | each own check on a bad input, passing when every one fails, `lmf`'s views in the DDR5-6400 grade's chip among them (`runs/checks.rst`) |
| `make picture-layout`, `picture`, `picture-place-small`, `picture-final` | the picture above (`scripts/draw_layout.py`) and OpenROAD's pictures of the placed and routed layout |

`scripts/power_groups.py`, `scripts/ir_regions.py` and `scripts/ir_path.py` split a sign-off run's power and voltage maps by group, tile and layer (`runs/power.rst`). `build/` may be a link to a cache, since every result rebuilds from the committed files.
