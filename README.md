# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7 at 1.4 GHz, with 42 SRAM macros, each SRAM clock gated by its own accesses, and, at `LANES` = 4, about 109,000 synthesized cells.

![Routed layout of run gate-8 (the drawing equals that of gate-5 and gate-6): macros by group, the M7 stripes and the pins by side](runs/route-layout.png)

The block is **signed off** as release 1.3: the sign-off command's whole run on a clean checkout of commit de0e23e with an empty build folder (run signoff-8) ends SIGNOFF PASS with 28 checks passed, every own check passes, the chip-context check among them with no listed miss and `signoff/pending` empty, and the release run on that build (release-4) ends SIGNOFF PASS too. The SRAM figures rest on the kit's placeholder views and are estimates (see Closed and open). The integration notes (`doc/integration.rst`) give what the chip must do with it.

## Targets and results

Figures name their run; `runs/` records each run with its commit. gate-8 is the RTL of commit b8a0a1e, with a clock gate at every SRAM clock pin, laid out at the frozen outline under the constraints of commit 0c2a086, whose outputs count hold from the partner's late latency, by the flow of commit e7a35c7, the hold ECO at SS and FF and port buffers at 40 inputs included. signoff-8 built it from a clean checkout of commit de0e23e with an empty build folder and ran `make signoff` there, the command's whole run (which renewed `runs/signoff.csv`) and every own check; the layout equals gate-8's. The outline is frozen at a core of 306.18 x 153.09 um (die 308.34 x 155.25 um, 47,870 um2), which 62% starting utilization gave at the RTL freeze of release 1.0. `runs/gate-5-place.png` shows the placement of release 1.1; gate-8's differs from it only by repair.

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

## Release 1.3

Version 1.3 releases the design of commit de0e23e: release 1.1's RTL (commit b8a0a1e), under constraints whose outputs count hold from the partner's late latency, laid out by the flow as run gate-8, with the hand-off views that `make views` writes from it. The RTL, the testbench and every limit are those of release 1.2.

- Run signoff-8 built it from a clean checkout of that commit with an empty build folder and ran `make signoff SIGNOFF_ARGS=--record` (72 min 52 s): **SIGNOFF PASS** with 28 checks passed, and every own check passed, `check-chip` among them with no listed miss. `signoff/pending` is empty. Its renewed `runs/signoff.csv` is commit 6d08999.
- Run release-4 then ran `signoff run signoff/lmf.toml --release` on the same build (37 min 26 s): **SIGNOFF PASS** with 29 checks passed, the record check among them.
- Run fails-7 showed every own check, `check-chip`'s new partner clock case among them, failing on its bad input on that build: 15 of 15 refused (27 min 44 s). A clean-clone CI run passed in 20 min 19 s (ci-9), and release 1.2's commit still builds as it did: a clean clone of 0807ea2 gave signoff-7's final DEF and netlist again (rebuild-4). Releases 1.2, 1.1 and 1.0 are kept below.

What changed from 1.2, and why:

- The five CSR hold misses of release 1.2 in the chip's context were the check's own fault. A path report of `s_axil_awready` at SS (trace-2) showed the chip's CSR partner needing 109.5 ps of hold where the cell needs 13.4 ps behind a sharp clock edge: one chip clock gate drove all 106 CSR partners of an engine. Every partner now hangs on a leaf buffer of at most 16 clock pins, at the latencies that the integration notes state, and the check fails on a partner clock edge over 60 ps. On release 1.2's own layout every boundary hold is then positive, `s_axil_awready` at +76.3 ps at SS (chip-4, `runs/chip.rst`).
- The spread that release 1.2's notes blamed is real all the same, if smaller than the misses. The block times an output's hold against its reference register with credit for shared clock path, so the check could count from that register's early arrival, while a partner on its own tree captures on its late latency. Every output's `-min` is now minus the late less early arrival at the reference register, measured at each corner in the session that reads the constraints; the inputs keep 0, since they count from the early arrival without that credit, as a partner launches (the specification, Port hold budgets). The review table gains rows R4-1 to R4-3.
- The flow's repair holds SS and FF in one session and takes SS's figure at both, which asked 368 more ends for hold buffers at FF. The hold ECO on the routed database now reads the constraints once for each corner and buffers the ends under 14 ps at SS or FF; before it looked at FF alone.
- The layout: the repair after the tree placed 6,652 hold buffers against 5,850 in gate-6, the hold ECO 242 against 258, and port buffers stand at 40 inputs against 1, so hold buffers take 4.93% of cell area against 4.61% (limit 7%). At SS the outputs keep 96.0 ps of setup on the memory port (budget 285 ps, `m_axi_wdata[158]`), 120.2 ps on the stream port (360 ps), 82.6 ps on the match port (320 ps), 272.9 ps on the CSR port (785 ps of 1,428) and 29.5 ps at `scan_out[8]` (360 ps), against 126.2, 98.9, 157.0, 259.5 and 64.9 ps in gate-6 (the block sessions of `check-chip` in signoff-7 and signoff-8).
- With those changes (gate-7) the timing model read the hold of `m_axi_rdata[191]` 5.3 ps better than flat timing (model-5), from 17.9 fF of wire between the pin and its input buffer. The ECO now puts a buffer beside each of the 39 inputs with more than 12 fF of pin wire, as it did at `scan_in[1]` (gate-8, model-6).
- `.ci/run` no longer names the team's tools: `tools/required.mk` lists the commands that CI checks first.

| Figure | Release 1.2 (signoff-7, chip-3, chip-4) | Release 1.3 (signoff-8) |
|---|---|---|
| Boundary hold in the chip, SS | -13.2 ps (five CSR outputs listed); +37.5 ps with the partners on leaf buffers (chip-4) | +60.8 ps |
| Boundary hold in the chip, FF | +9.5 ps; +7.1 ps on leaf buffers | +20.7 ps |
| Boundary hold in the chip, TT | +4.5 ps; +20.5 ps on leaf buffers | +37.4 ps |
| Output hold budget (`-min`) | 0 | -47.2 to -51.8 ps at SS, -24.2 to -25.3 at FF, -33.2 to -35.1 at TT |
| Hold buffers | 4.61% (11,558 cells) | 4.93% (12,424 cells) |
| Port buffers | 1 | 40 |
| Setup WNS at SS | +21.3 ps | +21.8 ps |
| Hold at FF / TT / SS | +10.4 / +15.2 / +20.7 ps | +11.4 / +17.3 / +18.9 ps |
| SLVT share | 10.63% | 12.05% |
| Timing models, most optimistic port | 3.9 ps (check-model), 2.7 ps in the chip | 3.2 ps (check-model), 2.2 ps in the chip |
| Power on the workload, TT | 139.6 mW | 140.1 mW |
| Static drop VDD / VSS | 1.95% / 1.21% | 1.95% / 1.21% |

## Release 1.2

Version 1.2 releases the design of commit 0807ea2: release 1.1's RTL (commit b8a0a1e), laid out by the flow as run gate-6, with the hand-off views that `make views` writes from it. The RTL, the constraints of the block and every limit are those of release 1.1.

- Run signoff-7 built it from a clean checkout of that commit with an empty build folder and ran `make signoff SIGNOFF_ARGS=--record` (83 min 36 s): **SIGNOFF PASS** with 28 checks passed, and every own check passed, `check-chip` among them with five listed misses. Its renewed `runs/signoff.csv` is commit 60e72e4.
- Run release-3 then ran `signoff run signoff/lmf.toml --release` on the same build (41 min 47 s): **SIGNOFF PASS** with 29 checks passed, the record check among them.
- Run fails-5 showed every own check, `check-chip`'s two new cases among them, failing on its bad input on that build. A clean-clone CI run passed in 22 min 27 s (ci-8), and release 1.1's commit still builds as it did: a clean clone of 8dccc78 gave gate-5's DEF and netlist again (rebuild-3). Releases 1.1 and 1.0 are kept below.

What changed from 1.1, and why:

- The block was timed inside a chip netlist of the four engines for the first time (`make check-chip`, `runs/chip.rst`). Each engine reads the block's final netlist and SPEF under its own instance path, and a partner register on the chip's clock sits at every port bit, balanced to the block's mean clock arrival. Inside each engine every figure equals the block alone, and the block alone equals the sign-off command's slack, at SS, FF and TT in both modes. At the boundary five CSR outputs miss hold at SS, by 2.5 to 13.2 ps, because a partner balanced to the mean captures on its late latency; the chip must repair hold there, and `signoff/pending` lists them.
- The hand-off SPEF is now OpenROAD's extraction of the final DEF, which equals the sign-off command's. The layout tool's own extraction read hold 2.0 ps better at SS (run chip-1).
- `make views` also writes a TT model, `lmf_typ.lib`, and `check-model` compares SS, FF and TT. On the new SPEF the model read the hold of `scan_in[1]` 6.7 ps better than flat timing, since the pin drove 19.4 fF of wire straight into its first cell (model-2). The hold ECO now places a buffer beside that pin (gate-6), and every model reads within 3.9 ps of flat timing (model-4), and within 2.7 ps in the chip.
- The models' derates follow one rule, which the integration notes give: the chip derates every cell and net by 5%, the block's instance included, and no timing check. The models' check arcs already hold the block's derated paths, and a delay derate does not touch a check.
- The setup loss of release 1.1 on `rst_n` was traced (trace-1, `runs/route.rst`): the divider gate hangs one level higher in the clock tree since global placement moved most CSR registers south, and its clock arrives 23.7 ps earlier. It is not a fault of the flow, and the path keeps +21.3 ps in gate-6.

| Figure | Release 1.1 (signoff-6) | Release 1.2 (signoff-7) |
|---|---|---|
| Setup WNS at SS | +18.6 ps, `rst_n` to the divider gate's enable | +21.3 ps, the same path |
| Hold at FF, both modes | +10.4 ps | +10.4 ps |
| Hold buffers | 4.61% | 4.61% |
| Power on the workload, TT | 139.6 mW | 139.6 mW |
| Static drop VDD / VSS | 1.95% / 1.21% | 1.95% / 1.21% |
| Timing models, most optimistic port | 3.7 ps (SS, FF) | 3.9 ps (SS, FF, TT) |
| Hand-off SPEF | the layout tool's extraction | OpenROAD's, equal to sign-off's |

## Release 1.1

Version 1.1 releases the design of commit 8dccc78: the RTL of commit b8a0a1e, with a clock gate at every SRAM clock pin, laid out by the flow as run gate-5, with the hand-off views that `make views` writes from it (the integration notes name each).

- Run signoff-6 built it from a clean checkout of that commit with an empty build folder and ran `make signoff SIGNOFF_ARGS=--record` (55 min 43 s): **SIGNOFF PASS** with 28 checks passed, and every own check passed. Its renewed `runs/signoff.csv` is commit 98ea077.
- Run release-2 then ran `signoff run signoff/lmf.toml --release` on the same build (43 min 6 s): **SIGNOFF PASS** with 29 checks passed, the record check among them.
- Run fails-3 showed every own check failing on its bad input on that build, and a clean-clone CI run (ci-7) passed in 17 min 50 s.
- Release 1.0 (commit ac96fc1, not signed off) is kept below.

What changed from 1.0, and why:

- Run power-2 measured release 1.0 under the lock's new SRAM count: 413.7 mW on the workload, 351.7 mW of it in the SRAMs and 290 mW of that the clock power of 77 SRAM clock pins that ran on every edge. The 32 bank queues, idle on almost every edge, drew 245 mW along the south edge, where the command's drop reached 6.27% on VDD and 5.75% on VSS. This reopened the frozen RTL.
- Each memory wrapper now gates its macro's clocks by that port's accesses: a register file's write and read clocks apart, a single-port SRAM's clock by its enable. The test enable is `scan_en`, as for the register clock gates (the specification, Clocks and reset, says why). The locked bench passes unchanged on the RTL and both netlists, and both netlists are equivalent to the RTL.
- The layout sizes the gates to ICGx8DC, stands each beside its macro's clock pin and hangs it on the register tree, tuned at the macro pin (runs gate-1 and gate-2). A new hold ECO on the routed database buffers the ends that sign-off read under +10.1 ps at FF (gate-3 to gate-5).
- The review table has a section for the change, and the integration notes give the new power.

| Figure | Release 1.0 (power-2, signoff-5) | Release 1.1 (power-3, signoff-6) |
|---|---|---|
| Power on the workload, TT | 413.7 mW | 139.6 mW |
| SRAMs | 351.7 mW | 78.1 mW |
| Bank queues | 277.3 mW | 36.3 mW |
| Static drop VDD / VSS, the command | 6.27% / 5.75% | 1.95% / 1.21% |
| Worst drop | bank queue clusters, south edge | delay line register files, west edge |
| Setup WNS at SS | +24.5 ps | +18.6 ps |
| Hold at FF | +10.1 ps | +10.4 ps |
| Skew at SS | 48.6 ps | 42.6 ps |
| Hold buffers | 4.67% | 4.61% |

Signed off by the command: every check of the whole run, power and IR drop among them. Beyond what any check here can judge: every SRAM timing and power figure rests on the kit's placeholder views, and the kit has no antenna rules, so the antenna check is not applicable.

## Release 1.0

Version 1.0 released the design of commit ac96fc1: the RTL frozen at commit a9993bb, laid out as run route-7. It is **not signed off**. Run signoff-5 (a clean checkout with an empty build folder, `make signoff`) ended SIGNOFF OPEN with 26 checks passed and every own check passed; run release-1 (`--release` on that build) ended SIGNOFF FAIL with 27 checks passed. The command's power and IR drop checks refused the limits of that time, which gave each SRAM its specification figure less its placeholder view's clock power, a figure below zero. Run rebuild-2 built that commit again from a clean clone with an empty build folder, and its final DEF equals signoff-5's.

## Closed and open

Closed: the specification, interface, integration notes and review table (`doc/`), with the review of the SRAM clock gates; the RTL of every unit at full size with all 42 macros and a clock gate at each of the 77 SRAM clock pins (commit b8a0a1e); the self-checking bench and reference model, and the extra bench that fills and churns the 256 query contexts; constraints for the `func` and `shift` modes, and the chip's constraints for the chip-context check; synthesis, floorplan, power grid, scan swap and stitching of 16 chains, placement, clock tree with the SRAM clock gates on the register tree, repair, routing, the hold ECO on the routed database with port buffers at the 40 inputs of long pin wire, GDS and the hand-off views with timing models at SS, FF and TT and the SPEF of the sign-off extraction, the insertion report at every SRAM clock pin at SS, FF and TT among them; the project's own checks of clock skew and insertion, hold-buffer share, SLVT share, scan shift, four-state reset, the abstract (`check-lef`), the timing models against flat timing (`check-model`), flat timing of the four engines in the chip at every corner and mode, with the partners on leaf buffers and the models compared there (`check-chip`); output hold budgets that count from the partner's late latency, derived in the specification, and a hold ECO that judges SS and FF each with its own; and the IR drop at the specification's count, which stands in only while the command's ir check is pending; the trace of release 1.1's setup loss.

Open:

- The chip-context check clocks the partners at ideal latencies, on leaf buffers of at most 16 clock pins, and gives the chip's wires no parasitics, so it shows what a chip balanced to the stated latencies sees, not a real chip tree.
- The flow's repair holds SS and FF in one session, where one output delay serves both, so it repairs output hold at FF to SS's larger figure: 368 more ends and about 800 more hold buffers than the FF figure asks (gate-7). The hand-off SDC, written by that session, carries SS's figure at every corner.
- The drop on VDD keeps 0.05 points to the 2% limit, at the delay lines' register files, which are written and read once a beat. A larger workload rate or another SRAM view would take it over.
- The SRAM clock gates stand up to 23.0 um from their pins where legalization found no row beside the pin; they are timed there, and skew meets its limit.
- The SRAM views are the kit's placeholders with a typical timing view only, so every SRAM timing and power figure is an estimate, the drop among them.
- Two mutants survive in `u_verify`. One changes a position compare only from byte 4,194,304 of a stream on, about 29 s of simulation for one run against the bench's 40 s for all twelve, so no run reaches it. The other moves the fetch round-robin pointer in cycles without a pick, which changes only the order of fetches between engines, an order that the interface leaves free. Survivor 30 of the new draw, a leaked context, is caught by the extra bench of commit 2f28a09 (run mut-3), which a release does not count.
- Weaknesses of the bench found by reasoning: it accepts a match that stops within 64 bytes of the 16 KiB horizon, because the interface gives no cycle-exact window position, so a cut made too early is not caught; no run reaches the high position bits; and the check of a job that ends part-way into a window row depends on a fetch held for 3 or 4 cycles, which must be tuned again if the verifier's pipeline changes. The extra context bench would miss a leak that needs a pool state its churn does not reach.
- At `LANES` = 8, which is not the chosen size, the bench's workload and repeat runs miss some findable matches because the 16-entry pool fills; that size is not built.

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, beside the flow through detailed routing and the hold ECO with the floorplan check, the early sign-off run, the router's violation reports, sign-off's placement, grid and slack checks on the routed layout, and equivalence of the final netlist (20 minutes on 15 cores in run ci-9) |
| `make signoff` | every stage from the RTL to the hand-off views, the sign-off command's whole run and `make check-own` (73 minutes from an empty build folder in run signoff-8: 11 for synthesis, layout and views, 44 for the command, 18 for the own checks); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lint` | Verilator's lint of the RTL with the kit's clock gate model |
| `make synth` | synthesis into `build/lmf/synth/` |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | layout stages into `build/lmf/`, each restarting from the saved database of the one before when its inputs' content changes; `eco` is the hold ECO on the routed database (`flow/eco_hold.tcl`, settings in `flow/eco.mk`) |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC, the scan chain report and the SRAM clock insertion report, in `build/lmf/views/` (the integration notes name each) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lef` | reads the abstract beside the technology LEF and holds its pins, M7 stripes and M8/M9 supply to the integration notes |
| `make check-model` | times each corner's model against flat timing of the final netlist, port by port, at SS, FF and TT (`runs/model.rst`) |
| `make check-chip` | times the four engines of the chip flat between partner registers at SS, FF and TT in both modes, and again with the timing models, and holds them to the block's sign-off figures (`runs/chip.rst`) |
| `make report-path` | reports one path of the final layout at SS stage by stage (`PATH_FROM=`, `PATH_TO=`), with the reference registers' clock paths |
| `make equiv` | proves a netlist (`NETLIST=`) equal to the RTL |
| `make check-own` | the project's own checks; `check-ir` counts each SRAM at its specification figure and every cell at the last sign-off run's workload power, and runs only while `signoff/pending` lists the command's ir check |
| `make check-own-fails` | each own check once on a bad input, passing only when every one fails (`runs/checks.rst`) |
| `make picture-layout` | the README's picture of the routed layout, drawn by `scripts/draw_layout.py` |
| `make picture`, `make picture-place-small`, `make picture-final` | OpenROAD's pictures of the placed layout (full size and reduced with ImageMagick for `runs/`) and of the routed one |

`scripts/power_groups.py` and `scripts/ir_regions.py` split a sign-off run's power by group and read its voltage maps by tile (`runs/power.rst`). `build/` may be a link to a cache folder; every result rebuilds from the committed files.
