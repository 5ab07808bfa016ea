Vanilla-LMF integration notes
=============================

``lmf`` is one flat hard block on ASAP7, 308.34 um x 155.25 um, with its signal pins on M4 (west and east) and M5 (south and north), its supply on M9 straps, and signal routing on M1 to M7. These notes give what the chip needs to place, connect, time and power it. The ports and their behaviour are in the interface document, the design and its budgets in the specification.

Hand-off views
--------------

``make views`` writes every hand-off file of the final layout into ``build/lmf/views/``. The views of a release come from one build, and none is edited by hand.

=========================== ======== ================================================================
File                        Corner   How it is made
=========================== ======== ================================================================
``lmf.gds``                          Final layout streamed out with the standard cells merged; the SRAMs are the kit's abstracts
``lmf.lef``                          Abstract of the final database: outline, pins, obstructions, with the M7 stripes left open
``lmf.v``                            Final netlist with scan chains, clock tree and repair buffers
``lmf.sdc``                          Functional constraints as the layout flow wrote them after the final stage
``lmf_slow.lib``            SS       Timing model of the extracted layout, 0.63 V, 100 C
``lmf_fast.lib``            FF       Timing model of the extracted layout, 0.77 V, 0 C
``lmf_slow.spef``                    Extracted parasitics (the kit's rules hold one RC corner)
``lmf_fast.spef``                    Copy of the same extraction under the fast corner's name
``lmf_scan_chains.rpt``              Each chain's length, first and last flop, written as the chains are stitched
``lmf_clock_insertion.rpt`` SS FF TT Insertion delay at every SRAM clock pin and the registers' spread, one timing session a corner
=========================== ======== ================================================================

Each timing model is written in a session with only its own corner loaded, and from the constraints without ``set_driving_cell``, so that the clock port's driver is not counted into every arc. ``make check-model`` times each model in a wrapper under the functional constraints and compares every port with flat timing of the final netlist and SPEF (runs, model). The model's clock-to-output arcs carry no derate, while its setup and hold arcs already hold the block's derated paths. A chip that times the block from its model must therefore apply the block's early and late cell and net derates of 5% to its instance, and no check derate. The model gives every arc from ``clk``, so the chip defines the CSR clock at the block's ``clk`` pin as ``clk`` divided by two, as the functional constraints do.

``make check-lef`` reads ``lmf.lef`` back beside the kit's technology LEF alone and checks that every pin lies on the side and layer given under Placement, that no M7 shape of the abstract enters a reserved stripe, and that M8 and M9 carry only the supply.

The SRAMs have the kit's placeholder views: a typical timing view, which serves every corner, and an abstract without layout. Every figure at an SRAM pin is therefore an estimate. This covers the timing models' arcs through SRAMs, the SRAM lines of the insertion report, the SRAMs' power and the drop that it causes.

Placement
---------

* The long side faces south, towards the memory controller. The memory port and ``clk`` are on the south edge, the stream on the west, the match port on the east, and the AXI4-Lite port, ``csr_phase``, ``rst_n`` and the scan ports on the north edge.
* The block must not be mirrored or rotated against that plan without moving its partners, because the port budgets assume short top-level wires on those sides.
* The chip can route over the block on M7 in the reserved stripes: 64 of every 192 tracks, about 4.1 um in every 12.3 um, a third of the layer. The LEF shows them as openings in the M7 obstruction. M8 and M9 above the block belong to its supply.

Clocks and reset
----------------

Every port but ``s_axil_*`` is timed on ``clk`` at 714 ps, and the AXI4-Lite port on ``clk_csr``, which the block makes by dividing ``clk`` by two and gating it. The chip must clock its CSR master from a clock of the same phase, which ``csr_phase`` gives at the boundary. ``rst_n`` is synchronous to ``clk`` and needs two ``clk`` edges.

Port budgets count from the mean clock arrival at the block's registers, so the chip must balance its partner registers to the block's insertion delay. The limits are 380 ps on ``clk`` and 450 ps on ``clk_csr``; the measured figures are in the README's table and in the insertion report. Every SRAM clock pin is gated by its own port's accesses, through a clock gate beside the macro whose clock input hangs on the register tree. The SRAM clock pins therefore lie within the block's skew, and the chip need not treat them apart. In ``shift`` the gates' test enable is ``scan_en``, so every SRAM clock runs and the SRAMs take random accesses; their contents are lost across a scan test.

Hold inside the block is repaired to a 5 ps margin above the 8 ps uncertainty, and the scan-in pins and the CSR inputs to 14 ps in the layout's estimate. After routing, an ECO gives every end still under 14 ps at FF on the routed layout's own extraction a buffer at its pin. Sign-off reads at least +10.4 ps at FF in both modes, so a chip that times the block flat from its netlist and SPEF, rather than from its timing model, keeps about 10 ps of hold margin inside it (runs, gate-5).

================= ============ ===================================
Ports             Clock        Input and output delay budget
================= ============ ===================================
``m_axi_*``       clk          285 ps of 714 ps
``s_axis_*``      clk          360 ps of 714 ps
``match_*``       clk          320 ps of 714 ps
``s_axil_*``      clk_csr      785 ps of 1,428 ps
others            clk          360 ps of 714 ps
================= ============ ===================================

Scan
----

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``, stitched by location, each of 1,587 or 1,588 flops. ``scan_en`` high shifts them at up to 200 MHz (the ``shift`` mode, 5 ns), and the clock gates pass the clock while it is high. ASAP7's scan flop has only an inverting output and every flop of a chain inverts, so a chain of odd length inverts the pattern. The test controller takes each chain's length from ``lmf_scan_chains.rpt`` of the same build. ``scan_en`` must be low in functional use.

Power
-----

The supply pins are the M9 straps, 2 um wide, alternating VSS and VDD every 3.072 um across the block and running its full height. The first VSS strap is centred 2.08 um and the first VDD strap 5.152 um from the west edge. The drop is computed for a bump of each rail every 49.152 um along the die and every 50 um up it, the VSS bumps offset by half of each pitch (the specification, Power grid). A chip grid that feeds the straps less often than that must be analysed with the block's grid.

On the workload at TT the block draws 139.6 mW (run power-3), counting each SRAM at its placeholder view's Liberty power plus the specification's 1, 2 or 3 mW:

==================================== ========
Part                                 mW
==================================== ========
SRAMs, 42                            78.1
Registers                            22.2
Clock tree and clock gates           18.2
Other cells                          21.1
Leakage, included above              5.6
==================================== ========

Every SRAM clock is gated by its port's accesses, so the SRAM share follows the traffic. The bank queues take 36.3 mW of it, almost all the specification's figures, and the delay lines 15.4 mW at one write and one read a beat. At those figures the block's own static drop is 1.95% on VDD and 1.21% on VSS, worst at the delay lines on the west edge. A chip must add its own grid's drop to these, within its share of the drop budget. In ``shift`` every SRAM clock runs, which adds about 45 mW at 200 MHz.

Known limits
------------

* The block is not signed off; the README lists what is open.
* The SRAM models are the kit's abstracts with a typical timing view, so the GDS holds no SRAM layout and every SRAM figure is an estimate.
