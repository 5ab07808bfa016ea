# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7 at 1.4 GHz, with 42 SRAM macros, each SRAM clock gated by its own accesses, and, at `LANES` = 4, about 109,000 synthesized cells.

![Routed layout of run gate-13 (the drawing equals that of gate-5 to gate-8): macros by group, the M7 stripes and the pins by side](runs/route-layout.png)

## Targets and results

`runs/` records each run with its commit. signoff-9 built the design from a clean checkout of aa088e5, and its layout equals that of gate-13 (RTL b8a0a1e, constraints ed2ec56, grid 4e3a49a, layout settings 8d75f4a, hold ECO a3adf91). The core is frozen at 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2) from 62% starting utilization at the RTL freeze of release 1.0. `runs/gate-5-place.png` shows release 1.1's placement; the macros have stood where it shows them since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 714 ps, 20 ps uncertainty, 5% derates | +21.4 ps WNS, sign-off's extraction; TNS 0 | signoff-9 |
| Hold at FF, TT and SS | 8 ps uncertainty | +12.1 ps at FF, +20.5 ps at TT, +30.6 ps at SS (`func` and `shift`) | signoff-9 |
| Shift mode | 5 ns | setup +2,457 ps at SS, hold +12.1 ps at FF | signoff-9 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, CSR 785 of 1,428 ps; output hold from the partner's late latency | sdc, constrained, exceptions and port skew pass; output `-min` of -45.7 and -51.7 ps at SS, -25.2 and -28.1 at FF, -32.8 and -36.9 at TT on `clk_csr` and `clk`, one hand-off SDC for each corner and mode | signoff-9 |
| Skew across flops and SRAM clock pins | 60 ps | 43.3 ps at SS, 30.7 ps at FF, 34.2 ps at TT on `clk`; 14.2 ps on `clk_csr` | signoff-9, check-clock |
| Insertion delay | 380 ps on `clk`, 450 ps on `clk_csr` | 328.5 ps on `clk`, 323.9 ps on `clk_csr`, at SS | signoff-9, check-clock |
| Hold buffers | under 7% of cell area | 4.67% (11,718 cells) | signoff-9, check-hold-area |
| SLVT share | at most 32% of cells | 10.92% | signoff-9, check-slvt |
| Static IR drop per rail | 2%, each SRAM at 1, 2 or 3 mW; the release aims at 1.75% | 1.56% VDD at the delay lines, 0.87% VSS, the command's count (each SRAM's Liberty power plus its figure) | signoff-9 |
| Power on the workload | none | 139.9 mW at TT, 78.1 mW of it in the SRAMs | signoff-9 |
| Starting utilization | 62% | 62.00% at the floorplan; 71.7% after routing | signoff-9 |
| Routing | M1 to M7, a third of M7 free, no violations | 0 router violations after routing and after the ECO; 0 signal shapes in the 26 M7 stripes | signoff-9 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations; LVS passes (pins and nets traced, no device deck for ASAP7) | signoff-9 |
| Scan | 16 chains, shift through every chain | 16 chains of 1,587 or 1,588 flops flushed | signoff-9, check-scan |
| Reset | no control output unknown after reset | 14 of 14 known, on RTL and final netlist | signoff-9, check-xprop |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` held at 0 (the command's equiv and rtl checks) | signoff-9 |
| Timing models | within a few ps of flat timing | at most 2.3 ps optimistic on any port at SS, FF and TT under each corner's hand-off SDC; at most 2.0 ps inside the chip | signoff-9, check-model, check-chip |
| Flat timing in the chip | four engines, every corner and mode, partners at the notes' latencies | the block alone under each hand-off SDC equals sign-off, and inside each engine equals the block alone; every boundary hold positive, the lowest +63.2 ps at SS, +20.0 ps at FF and +37.8 ps at TT; no listed miss | signoff-9, check-chip |
| Abstract | pins by side, M7 stripes open, supply alone on M8 and M9 | 1,045 pins on their sides, 26 stripes open, no signal shape on M8 or M9 | signoff-9, check-lef |
| Throughput | 1,000 bytes per lane per 1,000 cycles | 4,000 bytes per 1,000 cycles at 4 lanes | signoff-9, bench |
| Anchor latency | at most 11 cycles | 10 cycles | signoff-9, bench |
| Bench | every run passes | 15 of 15 items pass, RTL and netlists, with the extra context bench | signoff-9 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | signoff-9 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) with the extra context bench, 95% (19 of 20); a release counts 28 of 30 without it | signoff-9, mut-3 |

## Sign-off

Release 1.4 (commit aa088e5, layout gate-13) is **signed off**. The sign-off command's whole run on a clean checkout with an empty build folder (signoff-9) ended SIGNOFF PASS with 28 checks passed, every own check passed with no listed miss in the chip context, and `signoff/pending` is empty. The release run on that build, at commit dfc2275 with the renewed record, ended SIGNOFF PASS with 29 checks passed (release-5), and every own check failed on its bad input, 16 of 16 (fails-8). The drop is 1.56% on VDD and 0.87% on VSS against the release's aim of 1.75%. `doc/integration.rst` gives what the chip must do, and `doc/releases.rst` holds releases 1.0 to 1.4.

## Open items

The documents, RTL, bench, constraints, flow and own checks are complete, and these items stay open:

- The chip-context check clocks the partners at ideal latencies on leaf buffers of at most 16 clock pins, without wire parasitics, so it shows a chip balanced to the stated latencies, not a real clock tree.
- VDD still reads about 4 mV more than VSS at the delay lines' register files (1.56% against 0.87% for the block), because the column stands by the stream pins, 20 to 30 um from the nearest VDD bumps, with a VSS bump above it (`runs/power.rst`).
- The hand-off SDCs of two builds of one layout list the SRAMs' derates in a different order (gate-13 and signoff-9); every line is the same.
- SRAM clock gates stand up to 22.7 um from their pins where legalization found no row beside the pin. They are timed there and skew meets its limit.
- The SRAM views are the kit's placeholders with a typical timing view only, so every SRAM timing and power figure, the drop among them, is an estimate.
- Two mutants survive in `u_verify`. One changes a position compare only from byte 4,194,304 on, about 29 s of simulation for one run against the bench's 40 s for all twelve, so no run reaches it. The other moves the fetch round-robin pointer in cycles without a pick, changing only the fetch order between engines, which the interface leaves free. The extra bench of commit 2f28a09 catches survivor 30 of the new draw, a leaked context (mut-3), but a release does not count it.
- By reasoning, the bench accepts a match that stops within 64 bytes of the 16 KiB horizon, since the interface gives no cycle-exact window position. No run reaches the high position bits. The check of a job ending part-way into a window row needs a fetch held 3 or 4 cycles, to be retuned if the verifier's pipeline changes. The extra context bench would miss a leak needing a pool state its churn does not reach.
- At `LANES` = 8, which is not built, the 16-entry pool fills and the workload and repeat runs miss some findable matches.

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` gives their versions and which tool runs each step.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off's quick checks, the flow through the hold ECO with its layout checks, and equivalence of the final netlist. The last CI run (ci-10) passed in 21 min 55 s on 15 cores |
| `make signoff` | the build to the hand-off views, the sign-off command's whole run and `make check-own`, 85 minutes from an empty build folder in signoff-9 (15 for the build and views, 48 for the command, 22 for the own checks). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lint` | Verilator's lint of the RTL |
| `make synth` | synthesis into `build/lmf/synth/` |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | layout stages into `build/lmf/`, each restarting from the one before when its inputs change. `eco` is the hold ECO on the routed database (`flow/eco_hold.tcl`) |
| `make views` | the hand-off views into `build/lmf/views/`, with an SDC for each corner and mode (the integration notes name each) |
| `make check-floorplan` | placement against the floorplan and scan targets |
| `make check-lef` | the abstract against the integration notes |
| `make check-model` | each model against flat timing (`runs/model.rst`) |
| `make check-chip` | the four engines in the chip, flat and with the models (`runs/chip.rst`) |
| `make report-path` | one path at SS stage by stage (`PATH_FROM=`, `PATH_TO=`) |
| `make equiv` | a netlist (`NETLIST=`) against the RTL |
| `make check-own` | the project's own checks (`check-ir` runs only while `signoff/pending` lists the command's ir check) |
| `make check-own-fails` | each own check on a bad input, passing when every one fails (`runs/checks.rst`) |
| `make picture-layout`, `picture`, `picture-place-small`, `picture-final` | the picture above (`scripts/draw_layout.py`) and OpenROAD's pictures of the placed and routed layout |

`scripts/power_groups.py` and `scripts/ir_regions.py` split a sign-off run's power and voltage maps by group and tile (`runs/power.rst`). `build/` may be a link to a cache, since every result rebuilds from the committed files.
