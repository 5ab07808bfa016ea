# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7 at 1.4 GHz, with 42 SRAM macros and, at `LANES` = 4, about 110,000 synthesized cells.

![Routed layout of run route-7: macros by group, the M7 stripes and the pins by side](runs/route-layout.png)

The block is **not signed off**. The sign-off command's whole run on the routed layout (run signoff-5) ends SIGNOFF OPEN. 26 checks pass in both modes, DRC and LVS among them. The two open items are the command's power and IR drop checks, where the command refuses the limits' SRAM power figures (see Closed and open). Release 1.0 is described below.

## Targets and results

Figures name their run; `runs/` records each run with its commit. route-7 is the RTL frozen at commit a9993bb with the flow of commit e6178b1. signoff-5 rebuilt it identically from a clean checkout of commit ac96fc1 with an empty build folder and ran `make signoff` there, the command's whole run (which renewed `runs/signoff.csv`) and every own check. The outline is frozen at a core of 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2), which 62% starting utilization gave at that RTL. `runs/route-7-place.png` shows the placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 714 ps, 20 ps uncertainty, 5% derates | +24.5 ps WNS, sign-off's extraction; TNS 0 | signoff-5 |
| Hold at FF, TT and SS | 8 ps uncertainty | +10.1 ps at FF, +17.7 ps at TT, +26.3 ps at SS | signoff-5 |
| Shift mode | 5 ns | setup +2,458 ps at SS, hold +10.1 ps at FF | signoff-5 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, CSR 785 of 1,428 ps | sdc, constrained, exceptions and port skew (18.4 ps) pass | signoff-5 |
| Skew across flops and SRAM clock pins | 60 ps | 48.6 ps at SS, 39.4 ps at FF, 41.8 ps at TT on `clk`; 2.3 ps on `clk_csr` | signoff-5, check-clock |
| Insertion delay | 380 ps on `clk`, 450 ps on `clk_csr` | 342.6 ps on `clk`, 322.3 ps on `clk_csr`, at SS | signoff-5, check-clock |
| Hold buffers | under 7% of cell area | 4.67% (11,573 cells) | signoff-5 build, check-hold-area of commit 1a2e652 |
| SLVT share | at most 32% of cells | 9.30% | signoff-5, check-slvt |
| Static IR drop per rail | 2% | 0.99% VDD, 0.88% VSS, each SRAM at its workload power plus the limits' figure (61.9 mW for the 42) | signoff-5, check-ir |
| Static IR drop, sign-off command | 2% | not computed: the command refuses the limits' SRAM figures | signoff-5, pending |
| Starting utilization | 62% | 62.00% at the floorplan; 71.3% after routing | route-7 |
| Routing | M1 to M7, a third of M7 free, no violations | 0 router violations, 0 signal shapes in the 26 M7 stripes | signoff-5 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations; LVS passes (pins and nets traced, no device deck for ASAP7) | signoff-5 |
| Scan | 16 chains, shift through every chain | 16 chains of 1,587 or 1,588 flops flushed | signoff-5, check-scan |
| Reset | no control output unknown after reset | 14 of 14 known, on RTL and final netlist | signoff-5, check-xprop |
| Final netlist against the RTL | equivalent | equivalent with `scan_en` held at 0 (the command's equiv and rtl checks) | signoff-5 |
| Timing models | within a few ps of flat timing | at most 3.0 ps optimistic on any port at SS and FF | signoff-5, check-model |
| Abstract | pins by side, M7 stripes open, supply alone on M8 and M9 | 1,045 pins on their sides, 26 stripes open, no signal shape on M8 or M9 | signoff-5, check-lef |
| Throughput | 1,000 bytes per lane per 1,000 cycles | 4,000 bytes per 1,000 cycles at 4 lanes | signoff-5, bench |
| Anchor latency | at most 11 cycles | 10 cycles | signoff-5, bench |
| Bench | every run passes | 15 of 15 items pass, RTL and netlists | signoff-5 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | signoff-5 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20); two survivors, see Closed and open | signoff-5 |

## Release 1.0

Version 1.0 releases the design of commit ac96fc1: the RTL frozen at commit a9993bb, laid out by the flow as run route-7, with the hand-off views that `make views` writes from it (the integration notes name each). It is **not signed off**.

- Run signoff-5 built it from a clean checkout of that commit with an empty build folder and ran `make signoff` (69 min 34 s): SIGNOFF OPEN with 26 checks passed, and every own check passed.
- Run release-1 then ran `signoff run signoff/lmf.toml --release` on the same build (53 min 56 s): SIGNOFF FAIL with 27 checks passed, the record check among them. Its figures equal signoff-5's. The power and IR drop checks fail, because a release allows no open item and the command refuses the limits' SRAM power figures (see Closed and open).
- Signed off by the command in both runs: lock, size, placement, design, structure, equivalence, crossings, grid, LVS, electrical, parasitics, slack in both modes at SS, TT and FF, corners, bench, RTL, coverage, macros, routing, gate-level simulation, DRC, mutants, exceptions, constraints, clocks, SDC and goals.
- Not signed off: the static IR drop and the power figure, where the own `check-ir` stands in at 0.99% and 0.88%; every SRAM timing and power figure, which rests on the kit's placeholder views; antenna rules, which the kit lacks.

## Closed and open

Closed: the specification, interface, integration notes and review table (`doc/`); the RTL of every unit at full size with all 42 macros, frozen at commit a9993bb; the self-checking bench and reference model; constraints for the `func` and `shift` modes; synthesis, floorplan, power grid, scan swap and stitching of 16 chains, placement, clock tree with the SRAM clock pins on the register tree, repair with a 14 ps hold margin at the scan-in and CSR input pins (run route-7), routing, GDS and the hand-off views, the insertion report at every SRAM clock pin at SS, FF and TT among them; the project's own checks of clock skew and insertion, hold-buffer share, SLVT share, scan shift, four-state reset, IR drop, the abstract (`check-lef`) and the timing models against flat timing (`check-model`), each seen to fail on a bad input by `make check-own-fails` (runs fails-1 and fails-2).

Open:

- `signoff/pending` lists the command's power and IR drop checks as tool items. The limits give each SRAM its specification figure less its placeholder view's clock power, which is below zero (-6.53 mW for a 32x46 register file, for example), and the command refuses such a figure ("must be a macro of the layout, with a power above zero") although `signoff validate` accepts the file, so it computes no drop. Its workload power shows that each SRAM would count 1.13 to 3.16 mW, above its specification figure (run power-1 in `runs/signoff.rst`). The own `check-ir` stands in at the specification's bump feed points, counting each SRAM at its specification figure alone and every cell at its workload power. Run signoff-5 read 0.99% and 0.88% with the count of that commit, each SRAM at its workload power plus the limits' figure.
- The hold-buffer check of commit ac96fc1, which signoff-5 ran, counted only the repair's `hold<N>` cells and read 3.51%. Commit 1a2e652 counts the `hold_scan<N>` buffers too and reads 4.67% on the same layout.
- The hold margin of route-7 (+10.1 ps at FF) cost 6.0 ps of setup against route-4, on the `match_ready` path, where repair at global route chose a slower cell (`runs/route.rst`). Flat timing of the block inside a chip netlist, which the margin is for, has not been run.
- The timing models' clock-to-output arcs carry no derate, so a chip must apply the block's 5% derates to its instance (the integration notes, Hand-off views). The models are not checked at TT or in the `shift` mode.
- The SRAM views are the kit's placeholders with a typical timing view only, so every SRAM timing and power figure is an estimate.
- Two mutants survive in `u_verify`. One changes a position compare only from byte 4,194,304 of a stream on, about 29 s of simulation for one run against the bench's 40 s for all twelve, so no run reaches it. The other moves the fetch round-robin pointer in cycles without a pick, which changes only the order of fetches between engines, an order that the interface leaves free.
- Weaknesses of the bench found by reasoning: it accepts a match that stops within 64 bytes of the 16 KiB horizon, because the interface gives no cycle-exact window position, so a cut made too early is not caught; no run reaches the high position bits; and the check of a job that ends part-way into a window row depends on a fetch held for 3 or 4 cycles, which must be tuned again if the verifier's pipeline changes.
- At `LANES` = 8, which is not the chosen size, the bench's workload and repeat runs miss some findable matches because the 16-entry pool fills; that size is not built.

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, beside the flow through detailed routing with the floorplan check, the early sign-off run, the router's violation report, sign-off's placement, grid and slack checks on the routed layout, and equivalence of the final netlist (about 25 minutes on 15 cores) |
| `make signoff` | every stage from the RTL to the hand-off views, the sign-off command's whole run and `make check-own` (70 minutes from an empty build folder in run signoff-5, 6 of them for the layout); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make synth` | synthesis into `build/lmf/synth/` |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `final` | layout stages into `build/lmf/`, each restarting from the saved database of the one before when its inputs' content changes |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, the scan chain report and the SRAM clock insertion report, in `build/lmf/views/` (the integration notes name each) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lef` | reads the abstract beside the technology LEF and holds its pins, M7 stripes and M8/M9 supply to the integration notes |
| `make check-model` | times each corner's model against flat timing of the final netlist, port by port (`runs/model.rst`) |
| `make equiv` | proves a netlist (`NETLIST=`) equal to the RTL |
| `make check-own` | the project's own checks; `check-ir` counts each SRAM at its specification figure and every cell at the last sign-off run's workload power, and runs only while `signoff/pending` lists the command's ir check |
| `make check-own-fails` | each own check once on a bad input, passing only when every one fails (`runs/checks.rst`) |
| `make picture-layout` | the README's picture of the routed layout, drawn by `scripts/draw_layout.py` |
| `make picture`, `make picture-place-small`, `make picture-final` | OpenROAD's pictures of the placed layout (full size and reduced with ImageMagick for `runs/`) and of the routed one |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
