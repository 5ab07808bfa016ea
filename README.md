# Vanilla-LMF

Vanilla-LMF is the long-range match finder of one DDR5 channel's engine in an archive-compression ASIC. It hashes every input byte at window lengths of 64, 256 and 1,024 bytes, looks anchors up in bucket tables in DRAM over a 256-bit AXI4 port, ranks the candidates across scales and verifies them byte by byte against a 16 KiB local window, emitting position, offset and length on a 128-bit stream. It is one flat block, `lmf`, on ASAP7 at 1.4 GHz, with 42 SRAM macros and, at `LANES` = 4, about 110,000 synthesized cells.

![Placed layout, run place-6](runs/place-6.png)

The block is **not signed off**. It is routed at its target period with no router violations (run route-1); the sign-off command's whole run on that layout is open.

## Targets and results

Figures name their run; `runs/` records each run with its commit. route-1 is the RTL and flow of commit 77ecfa2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 714 ps, 20 ps uncertainty, 5% derates | +18.7 ps WNS after routing, flow's report | route-1 |
| Hold at FF and SS | 8 ps uncertainty | +5.2 ps WNS after routing, flow's report | route-1 |
| Port budgets from the mean clock arrival | memory 285, stream 360, match 320, CSR 785 of 1,428 ps | SDC checked by the early sign-off run: lock, sdc, constrained, exceptions pass | early run on syn-2 |
| Skew across flops and SRAM clock pins | 60 ps | 50.1 ps on `clk`, 4.6 ps on `clk_csr` | route-1 |
| Insertion delay | 380 ps on `clk`, 450 ps on `clk_csr` | 348 ps at most on `clk`, 318 ps on `clk_csr` | route-1 |
| Hold buffers | under 7% of cell area | 3.55% | route-1 |
| SLVT share | at most 32% of cells | 25.6% | route-1 |
| Static IR drop per rail | 2% | not yet measured | |
| Starting utilization | 62% | 61.97% at floorplan (core 308.34 x 154.17 um) | place-4 |
| Throughput | 1,000 bytes per lane per 1,000 cycles | 4,000 bytes per 1,000 cycles at 4 lanes | bench, workload |
| Anchor latency | at most 11 cycles | 10 cycles | bench, latency |
| Bench | every run passes | 12 of 12 pass | signoff bench |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20) | signoff mutants |
| Coverage | 90% of lines and branches | passes | signoff coverage |

## Closed and open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the RTL of every unit at full size with all 42 macros, the self-checking bench and reference model, constraints for the `func` and `shift` modes, synthesis, the floorplan, power grid, scan swap and stitching of 16 chains, placement at 714 ps, and a first routed layout with clock tree, repair and GDS that meets setup and hold in the flow's report.

Open: the sign-off command's whole run in both modes on the routed layout, the IR drop with bump feed points, the own checks (`make check-own`) on the final layout, and RTL freeze with the outline. `signoff/pending` lists each miss with its figure. At `LANES` = 8, which is not the chosen size, the bench's workload and repeat runs miss some findable matches because the 16-entry pool fills; that size is not built.

## Building

The project needs the installed `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | Does |
|---|---|
| `make test` | the CI test: sign-off's lock, design and bench checks, synthesis, placement, the floorplan check, the early sign-off run and equivalence |
| `make synth` | synthesis into `build/lmf/synth/` |
| `make floorplan`, `make place`, `make picture` | layout stages into `build/lmf/`, each restarting from the saved database of the one before |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing, the final layout and the hand-off views |
| `make check-own` | the project's own checks of clock, hold-buffer share, SLVT share, scan shift and four-state reset |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
