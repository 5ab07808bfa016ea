# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7 at 1.4 GHz, with 42 SRAM macros, each SRAM clock gated by its own accesses, and, at `LANES` = 4, about 109,000 synthesized cells.

![Routed layout of run gate-8 (the drawing equals that of gate-5 and gate-6): macros by group, the M7 stripes and the pins by side](runs/route-layout.png)

## Targets and results

`runs/` records each run with its commit. signoff-8 built the design from a clean checkout of de0e23e, and its layout equals that of gate-8 (RTL b8a0a1e, constraints 0c2a086, flow e7a35c7). The core is frozen at 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2) from 62% starting utilization at the RTL freeze of release 1.0. `runs/gate-5-place.png` shows release 1.1's placement, which gate-8 changes only by repair.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 714 ps, 20 ps uncertainty, 5% derates | +21.8 ps WNS, sign-off's extraction; TNS 0 | signoff-8 |
| Hold at FF, TT and SS | 8 ps uncertainty | +11.4 ps at FF, +17.3 ps at TT, +18.9 ps at SS (`func`; `shift` +11.4, +19.5, +19.5) | signoff-8 |
| Shift mode | 5 ns | setup +2,464 ps at SS, hold +11.4 ps at FF | signoff-8 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, CSR 785 of 1,428 ps; output hold from the partner's late latency | sdc, constrained, exceptions and port skew pass; output `-min` of -47.2 and -51.8 ps at SS, -25.3 and -24.2 at FF, -33.2 and -35.1 at TT on `clk_csr` and `clk`, measured per corner | signoff-8 |
| Skew across flops and SRAM clock pins | 60 ps | 41.5 ps at SS, 27.8 ps at FF, 30.6 ps at TT on `clk`; 9.1 ps on `clk_csr` | signoff-8, check-clock |
| Insertion delay | 380 ps on `clk`, 450 ps on `clk_csr` | 335.8 ps on `clk`, 330.9 ps on `clk_csr`, at SS | signoff-8, check-clock |
| Hold buffers | under 7% of cell area | 4.93% (12,424 cells) | signoff-8, check-hold-area |
| SLVT share | at most 32% of cells | 12.05% | signoff-8, check-slvt |
| Static IR drop per rail | 2%, each SRAM at 1, 2 or 3 mW | 1.95% VDD, 1.21% VSS, the command's count (each SRAM's Liberty power plus its figure) | signoff-8 |
| Power on the workload | none | 140.1 mW at TT, 78.1 mW of it in the SRAMs | signoff-8 |
| Starting utilization | 62% | 62.00% at the floorplan; 71.6% after routing | signoff-8 |
| Routing | M1 to M7, a third of M7 free, no violations | 0 router violations after routing and after the ECO; 0 signal shapes in the 26 M7 stripes | signoff-8 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations; LVS passes (pins and nets traced, no device deck for ASAP7) | signoff-8 |
| Scan | 16 chains, shift through every chain | 16 chains of 1,587 or 1,588 flops flushed | signoff-8, check-scan |
| Reset | no control output unknown after reset | 14 of 14 known, on RTL and final netlist | signoff-8, check-xprop |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` held at 0 (the command's equiv and rtl checks) | signoff-8 |
| Timing models | within a few ps of flat timing | at most 3.2 ps optimistic on any port at SS, FF and TT; at most 2.2 ps inside the chip | signoff-8, check-model, check-chip |
| Flat timing in the chip | four engines, every corner and mode, partners at the notes' latencies | inside each engine equal to the block alone, which equals sign-off; every boundary hold positive, the lowest +60.8 ps at SS, +20.7 ps at FF and +37.4 ps at TT; no listed miss | signoff-8, check-chip |
| Abstract | pins by side, M7 stripes open, supply alone on M8 and M9 | 1,045 pins on their sides, 26 stripes open, no signal shape on M8 or M9 | signoff-8, check-lef |
| Throughput | 1,000 bytes per lane per 1,000 cycles | 4,000 bytes per 1,000 cycles at 4 lanes | signoff-8, bench |
| Anchor latency | at most 11 cycles | 10 cycles | signoff-8, bench |
| Bench | every run passes | 15 of 15 items pass, RTL and netlists, with the extra context bench | signoff-8 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | signoff-8 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) with the extra context bench, 95% (19 of 20); a release counts 28 of 30 without it | signoff-8, mut-3 |

## Sign-off

Release 1.3 (commit de0e23e) is **signed off**. The sign-off command's whole run on a clean checkout with an empty build folder (signoff-8) ended SIGNOFF PASS with 28 checks passed, every own check passed with no listed miss in the chip context, and `signoff/pending` is empty. The release run on that build (release-4) ended SIGNOFF PASS too, and every own check failed on its bad input, 15 of 15 (fails-7). `doc/integration.rst` gives what the chip must do, and `doc/releases.rst` holds releases 1.0 to 1.3.

## Open items

The documents, RTL, bench, constraints, flow and own checks are complete, and these items stay open:

- The chip-context check clocks the partners at ideal latencies on leaf buffers of at most 16 clock pins, without wire parasitics, so it shows a chip balanced to the stated latencies, not a real clock tree.
- The flow's repair holds SS and FF in one session with one output delay, so it repairs output hold at FF to SS's larger figure (368 more ends, about 800 more hold buffers, gate-7). The hand-off SDC carries SS's figure at every corner.
- The VDD drop keeps 0.05 points to the 2% limit at the delay lines' register files, written and read once a beat. A larger workload rate or another SRAM view would take it over.
- SRAM clock gates stand up to 23.0 um from their pins where legalization found no row beside the pin. They are timed there and skew meets its limit.
- The SRAM views are the kit's placeholders with a typical timing view only, so every SRAM timing and power figure, the drop among them, is an estimate.
- Two mutants survive in `u_verify`. One changes a position compare only from byte 4,194,304 on, about 29 s of simulation for one run against the bench's 40 s for all twelve, so no run reaches it. The other moves the fetch round-robin pointer in cycles without a pick, changing only the fetch order between engines, which the interface leaves free. The extra bench of commit 2f28a09 catches survivor 30 of the new draw, a leaked context (mut-3), but a release does not count it.
- By reasoning, the bench accepts a match that stops within 64 bytes of the 16 KiB horizon, since the interface gives no cycle-exact window position. No run reaches the high position bits. The check of a job ending part-way into a window row needs a fetch held 3 or 4 cycles, to be retuned if the verifier's pipeline changes. The extra context bench would miss a leak needing a pool state its churn does not reach.
- At `LANES` = 8, which is not built, the 16-entry pool fills and the workload and repeat runs miss some findable matches.

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` gives their versions and which tool runs each step.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off's quick checks, the flow through the hold ECO with its layout checks, and equivalence of the final netlist. The last CI run (ci-9) passed in 20 min 19 s on 15 cores |
| `make signoff` | the build to the hand-off views, the sign-off command's whole run and `make check-own`, 73 minutes from an empty build folder in signoff-8 (11 for the build, 44 for the command, 18 for the own checks). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
