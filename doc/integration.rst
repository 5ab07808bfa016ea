Vanilla-LMF integration notes
=============================

``lmf`` is one flat hard block on ASAP7, 308.34 um x 155.25 um, in two speed grades (Grades), with its signal pins on M4 (west and east) and M5 (south and north), its supply on M9 straps, and signal routing on M1 to M7. These notes give what the chip needs to place, connect, time and power it. The ports and their behaviour are in the interface document, the design and its budgets in the specification.

Hand-off views
--------------

``make views`` writes every hand-off file of the final layout into ``build/GRADE/views/``: ``build/lmf/views/`` for the DDR5-5600 grade ``lmf`` and ``build/lmf_6400/views/`` for the DDR5-6400 grade (``make views GRADE=lmf_6400``). Both folders hold the files below under the same names; Grades says what differs. The views of a release come from one build, and none is edited by hand.

=========================== ======== ================================================================
File                        Corner   How it is made
=========================== ======== ================================================================
``lmf.gds``                          Final layout streamed out with the standard cells merged; the SRAMs are the kit's abstracts
``lmf.lef``                          Abstract of the final database: outline, pins, obstructions, with the M7 stripes left open
``lmf.v``                            Final netlist with scan chains, clock tree and repair buffers
``lmf_func_slow.sdc``       SS       Functional constraints with SS's figures written out
``lmf_func_fast.sdc``       FF       Functional constraints with FF's figures written out
``lmf_func_typ.sdc``        TT       Functional constraints with TT's figures written out
``lmf_shift_slow.sdc``      SS       Shift constraints with SS's figures written out
``lmf_shift_fast.sdc``      FF       Shift constraints with FF's figures written out
``lmf_shift_typ.sdc``       TT       Shift constraints with TT's figures written out
``lmf_slow.lib``            SS       Timing model of the extracted layout, 0.63 V, 100 C
``lmf_fast.lib``            FF       Timing model of the extracted layout, 0.77 V, 0 C
``lmf_typ.lib``             TT       Timing model of the extracted layout, 0.70 V, 25 C
``lmf_slow.spef``                    Parasitics of the final DEF from OpenROAD's extractor, the extraction that sign-off times (the kit's rules hold one RC corner)
``lmf_fast.spef``                    Copy of the same extraction under the fast corner's name
``lmf_scan_chains.rpt``              Each chain's length, first and last flop, written as the chains are stitched
``lmf_clock_insertion.rpt`` SS FF TT Insertion delay at every SRAM clock pin and the registers' spread, one timing session a corner
=========================== ======== ================================================================

Each timing model is written in a session with only its own corner loaded, and from the constraints without ``set_driving_cell``, so that the clock port's driver is not counted into every arc. ``make check-model`` times each model in a wrapper under the functional SDC of its corner and compares every port with flat timing of the final netlist and SPEF under the same file (runs, model), and ``make check-chip`` compares them again inside the chip (runs, chip). The model gives every arc from ``clk``, so the chip defines the CSR clock at the block's ``clk`` pin as ``clk`` divided by two, as the functional constraints do, and times each port against its own clock alone.

Each SDC is written by OpenROAD in a session that holds its corner alone, from the block's own constraints as the sign-off command reads them, on the extracted layout. Every value in it is a number, and it sources nothing and defines no procedure. Each port delay counts from the register that the constraints take as the mean clock arrival at that corner (``-reference_pin``), and each output's ``-min`` is that corner's hold budget (see Clocks and reset). The reference register differs from corner to corner, so the chip must read, at each corner and mode, the file of that corner and mode:

======== ========================= =========================
Corner   ``func``                  ``shift``
======== ========================= =========================
SS       ``lmf_func_slow.sdc``     ``lmf_shift_slow.sdc``
FF       ``lmf_func_fast.sdc``     ``lmf_shift_fast.sdc``
TT       ``lmf_func_typ.sdc``      ``lmf_shift_typ.sdc``
======== ========================= =========================

``make check-model`` and ``make check-chip`` time the block under these files, each at its own corner. Both fail where an output's ``-min`` lies more than 0.01 ps from minus the late less the early arrival at its reference register in their own flat timing, so a file of another corner is refused.

``make check-lef`` reads ``lmf.lef`` back beside the kit's technology LEF alone and checks that every pin lies on the side and layer given under Placement, that no M7 shape of the abstract enters a reserved stripe, and that M8 and M9 carry only the supply.

The SRAMs have the kit's placeholder views: a typical timing view, which serves every corner, and an abstract without layout. Every figure at an SRAM pin is therefore an estimate. This covers the timing models' arcs through SRAMs, the SRAM lines of the insertion report, the SRAMs' power and the drop that it causes.

Grades
------

The block comes in two grades from one commit (the specification, Grades): ``lmf`` at ``clk`` = 714 ps for a DDR5-5600 controller and ``lmf_6400`` at 625 ps for a DDR5-6400 one. Both are the cell ``lmf`` with the same ports, outline, pin plan, M7 stripes, supply and bump plan, so either takes the same place in the chip, and the chip reads one grade's folder whole:

============================== ============================ ============================
Files                          DDR5-5600 (``lmf``)          DDR5-6400 (``lmf_6400``)
============================== ============================ ============================
Folder                         ``build/lmf/views/``         ``build/lmf_6400/views/``
Abstract, GDS, netlist, SPEF   ``lmf.lef``, ``lmf.gds``,    the same names, of the
                               ``lmf.v``, ``lmf_*.spef``    grade's own layout
Timing models                  ``lmf_slow.lib``, ``_fast``, the same names
                               ``_typ``
Constraints, func              ``lmf_func_{slow,fast,typ}`` the same names, ``clk`` at
                               ``.sdc``, ``clk`` at 714 ps  625 ps
Constraints, shift             ``lmf_shift_*.sdc``, 5 ns    the same, 5 ns
Insertion report               ``lmf_clock_insertion.rpt``  the same name
============================== ============================ ============================

What differs between the grades:

* The period: every functional SDC and timing model of ``lmf_6400`` is at 625 ps, and ``clk_csr`` at 1,250 ps. The partners' input and output delays are the same in both (285, 360, 320, 785 and 360 ps), so the chip's budgets on its side of each port do not change.
* The layout: each grade is placed, clocked and routed for its own period, so the abstract's pins are the same (checked by ``check-lef`` on both) but its obstructions, the netlist, the SPEF and every model arc differ. A chip built for one grade takes the other's views whole, never a mix.
* The CSR clock: in ``lmf_6400`` the divider gate's clock pin is delayed after the tree, so ``clk_csr`` arrives about 32 ps after ``clk``'s registers' mean at SS (insertion 356.5 ps at SS against 344.2 ps on ``clk``; in ``lmf`` 305.6 and 329.5 ps). The CSR partners' latency in each grade is that grade's own reference arrival (Clocks and reset), which the grade's SDC names.
* The output hold budgets: each grade's ``-min`` comes from its own tree (Clocks and reset), in ps:

====== ====== ============== ============== ==============
Grade  Mode   SS             FF             TT
====== ====== ============== ============== ==============
lmf    func   -47.2 / -46.2  -25.8 / -25.2  -34.1 / -32.5
lmf    shift  -50.1          -26.5          -32.4
6400   func   -43.3 / -52.2  -24.7 / -29.8  -34.8 / -37.7
6400   shift  -50.5          -24.7          -35.0
====== ====== ============== ============== ==============

(``clk`` outputs / ``s_axil_*`` outputs in func; every output on ``clk`` in shift; ``6400`` is ``lmf_6400``; the hand-off SDCs of signoff-12's build.)

* Power and drop: the grade draws more at the faster clock and counts each SRAM at 1.6/1.4 of the figure (the specification, Grades); both grades' figures at every corner are under Power.

Placement
---------

* The long side faces south, towards the memory controller. The memory port and ``clk`` are on the south edge, the stream on the west, the match port on the east, and the AXI4-Lite port, ``csr_phase``, ``rst_n`` and the scan ports on the north edge.
* The block must not be mirrored or rotated against that plan without moving its partners, because the port budgets assume short top-level wires on those sides.
* The chip can route over the block on M7 in the reserved stripes: 64 of every 192 tracks, about 4.1 um in every 12.3 um, a third of the layer. The LEF shows them as openings in the M7 obstruction. M8 and M9 above the block belong to its supply.

Clocks and reset
----------------

Every port but ``s_axil_*`` is timed on ``clk`` at the grade's period, 714 ps in ``lmf`` and 625 ps in ``lmf_6400``, and the AXI4-Lite port on ``clk_csr``, which the block makes by dividing ``clk`` by two and gating it. The chip must clock its CSR master from a clock of the same phase. ``csr_phase`` gives that phase at the boundary: it is high in the ``clk`` cycle that ends on a ``clk_csr`` rising edge. The chip-context check gates ``clk`` with a clock gate enabled from the captured ``csr_phase`` and defines the CSR master's clock at its output with the block's own edges (1, 2 and 5 of ``clk``). ``rst_n`` is synchronous to ``clk``, comes from a chip reset register on ``clk`` with the 360 ps budget, and needs two ``clk`` edges.

================= ============ ============================ ============================
Ports             Clock        Budget, ``lmf``              Budget, ``lmf_6400``
================= ============ ============================ ============================
``m_axi_*``       clk          285 ps of 714 ps             285 ps of 625 ps
``s_axis_*``      clk          360 ps of 714 ps             360 ps of 625 ps
``match_*``       clk          320 ps of 714 ps             320 ps of 625 ps
``s_axil_*``      clk_csr      785 ps of 1,428 ps           785 ps of 1,250 ps
others            clk          360 ps of 714 ps             360 ps of 625 ps
================= ============ ============================ ============================

Port budgets count from the mean clock arrival at the block's registers, so the chip must balance its partner registers to the block's insertion delay. The limits are 380 ps on ``clk`` and 450 ps on ``clk_csr``. The latencies below are the late and early arrival at the register that the block's constraints take as the mean, counted from the input of a BUFx4 that drives the block's ``clk`` pin, at each corner, for each grade (the chip-context checks of run signoff-12). A chip tree that reaches its partners at these latencies, with its own 5% variation, meets every budget: every output's hold budget already counts from the partner's late latency, and every input's from its early one (the specification, Port hold budgets). A partner's own hold time belongs to the chip's share, and the chip-context check shows the margins that the block leaves for it.

======== ======= ============== ============== ============== ==============
                 ``lmf``                       ``lmf_6400``
---------------- ----------------------------- -----------------------------
Corner   Mode    ``clk``        ``clk_csr``    ``clk``        ``clk_csr``
======== ======= ============== ============== ============== ==============
SS       func    349.7 / 299.9  346.2 / 297.5  361.2 / 315.3  397.3 / 342.5
FF       func    201.7 / 174.5  199.7 / 173.2  209.0 / 182.9  235.2 / 204.1
TT       func    255.5 / 219.6  252.6 / 218.3  266.0 / 229.4  293.8 / 254.3
SS       shift   351.1 / 298.4  (on ``clk``)   365.1 / 312.0  (on ``clk``)
FF       shift   202.1 / 174.1  (on ``clk``)   209.3 / 183.1  (on ``clk``)
TT       shift   254.6 / 220.4  (on ``clk``)   266.4 / 229.5  (on ``clk``)
======== ======= ============== ============== ============== ==============

(Late / early, ps. In ``lmf_6400`` the CSR partners' late latency is 35.5 ps (FF) to 51.1 ps (SS) later than in ``lmf``. Most of it comes from the delayed clock pin of the divider gate (Grades), and the rest from the grade's ``clk`` tree, whose functional partners are 7.3 to 11.5 ps later too.)

The outputs' hold budgets count from the partner's late latency: each output's ``-min`` is minus the late less the early arrival at the reference register, which the constraints measure at each corner (the specification, Port hold budgets). The inputs' budget stays 0. The hand-off SDCs of run signoff-12 carry each grade's figures, which Grades lists.

Every SRAM clock pin is gated by its own port's accesses, through a clock gate beside the macro whose clock input hangs on the register tree. The SRAM clock pins therefore lie within the block's skew, and the chip need not treat them apart. In ``shift`` the gates' test enable is ``scan_en``, so every SRAM clock runs and the SRAMs take random accesses; their contents are lost across a scan test.

Hold inside the block is repaired to a 5 ps margin above the 8 ps uncertainty, and the scan-in pins and the CSR inputs to 14 ps in the layout's estimate. The repair holds SS and FF in one session and gives the outputs FF's budget there. After routing, an ECO gives every end still under 14 ps at SS or at FF a buffer at its pin, each corner judged with its own output budget, so that SS's outputs meet SS's. In ``lmf`` it also puts a buffer beside each of the 39 inputs that drove more than 12 fF of wire from their pins in release 1.3, so that the timing models stay within 5 ps of flat timing (``lmf_6400``'s models keep within 2.3 ps without them), and beside any port that meets logic with neither a buffer nor a lone repeater. Sign-off reads +12.1 ps at FF in ``lmf`` (run signoff-13) and +9.0 ps in ``lmf_6400`` (run signoff-12), and the chip-context timing reads the same inside each engine, so a chip that times the block flat keeps that margin inside it.

Timing in the chip
------------------

The chip can time the block flat, from ``lmf.v`` and ``lmf_slow.spef`` read under the instance's path, or from the timing models. Either way it applies one rule: its ordinary 5% early and late derates on cell and net delays go on every cell and net, the block's instance included, and no derate goes on timing checks. A Liberty table holds one value for early and late, so a model's delay arcs (clock to output) carry no derate, and the chip's derate supplies it as for any cell. The model's setup and hold arcs are timing checks that already hold the block's derated paths, and a delay derate does not touch a check, so nothing is counted twice. ``check-chip`` applies exactly this rule, and the models read within the figures below of flat timing.

Every port delay in the hand-off SDCs counts from a reference register inside the block. A chip that times the block flat finds that pin under the instance's path. A timing model has no such pin, so a chip that times the models must put the register's late clock arrival at the corner in its place on ``-max`` and the early one on ``-min``, as ``check-model`` does with the arrivals of flat timing.

OpenSTA does not join a net across an instance's pin. Read under the instance's path, the block's SPEF annotates the block's port nets only up to the port, so the chip's extraction must carry each port net's wire from the block's SPEF, as ``scripts/chip_spef.py`` does for the check.

``make check-chip`` builds a chip netlist of the four engines, each the block's final netlist with its SPEF under its own path, and a partner register at every port bit, clocked at the latencies above. The chip's clock reaches each engine's ``clk`` pin through a BUFx4 from an ideal clock port, and the partners' latency counts from the same point. A chip tree above the engine's pin adds to both sides alike, so that point is where the balance is judged. Each partner's clock pin hangs on a BUFx12 leaf of at most 16 clock pins, as in a chip tree, and the check fails on a partner clock edge slower than 60 ps: a register's hold time grows with its clock's slew, and partners that shared one clock gate read 109.5 ps of hold where a leaf's edge gives 15 (runs, chip). The checks of runs own-13 (``lmf``) and signoff-12 (``lmf_6400``), with the block sessions under each grade's hand-off SDCs at the grade's period, give over the four engines, which read alike:

``lmf``:

===== ====== ============================== ============================== ============= ============= ===========
Mode  Corner Worst boundary setup, ps       Worst boundary hold, ps        Inside setup  Inside hold   Model
===== ====== ============================== ============================== ============= ============= ===========
func  SS     +240.8 ``m_axi_rvalid``        +51.5 ``m_axi_awvalid``        +41.1         +24.6         +2.3
func  FF     +461.5 ``m_axi_arready``       +16.9 ``m_axi_wdata[167]``     +199.0        +12.1         +2.5
func  TT     +385.0 ``m_axi_awready``       +34.2 ``m_axi_awvalid``        +144.4        +19.7         +2.4
shift SS     +4,382.4 ``s_axil_awvalid``    +50.1 ``m_axi_awvalid``        +4,327.1      +24.6
shift FF     +4,663.4 ``s_axil_araddr[11]`` +16.5 ``m_axi_wdata[167]``     +4,485.0      +12.1
shift TT     +4,567.4 ``s_axil_awvalid``    +35.1 ``m_axi_awvalid``        +4,430.4      +19.7
===== ====== ============================== ============================== ============= ============= ===========

``lmf_6400``:

===== ====== ============================== ============================== ============= ============= ===========
Mode  Corner Worst boundary setup, ps       Worst boundary hold, ps        Inside setup  Inside hold   Model
===== ====== ============================== ============================== ============= ============= ===========
func  SS     +207.1 ``m_axi_arready``       +46.2 ``s_axil_wready``        +4.8          +24.9         +2.2
func  FF     +391.0 ``m_axi_arready``       +9.5 ``s_axil_wready``         +130.7        +11.6         +2.2
func  TT     +325.4 ``m_axi_arready``       +24.7 ``s_axil_wready``        +87.8         +20.1         +2.0
shift SS     +4,492.2 ``s_axil_araddr[7]``  +44.6 ``match_data[7]``        +4,379.8      +24.9
shift FF     +4,712.3 ``s_axil_araddr[7]``  +15.9 ``m_axi_wdata[140]``     +4,505.7      +11.6
shift TT     +4,634.7 ``s_axil_araddr[7]``  +29.7 ``m_axi_wdata[140]``     +4,462.8      +20.1
===== ====== ============================== ============================== ============= ============= ===========

The inside figures equal the block alone at every corner and mode. In both grades the block alone under each hand-off SDC equals the sign-off command's slack within 0.04 ps, as the command's report rounds (signoff-13's report for ``lmf``, signoff-12's for ``lmf_6400``). The model column is the most optimistic that a model reads at any port against flat timing, in ps. The boundary setup figures hold the chip's whole share of each budget, since every partner sits at its port. Every boundary hold is positive with the partners at the latencies above, which the block's constraints already take as the outputs' hold budget, so a chip balanced to them needs no hold repair at the block's ports. The figures include each partner's own hold time, which is the chip's share of the budget. What remains is left for the chip's wires and the variation of its own tree beyond the 5% derates. At FF that is 16.5 ps in ``lmf`` (``m_axi_wdata[167]`` in ``shift``) and 9.5 ps in ``lmf_6400`` (``s_axil_wready`` in ``func``).

In ``shift`` the chip times the scan ports flat from the netlist and SPEF; no model of the scan ports is written. The ``shift`` sessions of ``check-chip`` do so at every corner.

Scan
----

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``, stitched by location, each of 1,753 or 1,754 flops. ``scan_en`` high shifts them at up to 200 MHz (the ``shift`` mode, 5 ns), and the clock gates pass the clock while it is high. ASAP7's scan flop has only an inverting output and every flop of a chain inverts, so a chain of odd length inverts the pattern. The test controller takes each chain's length from ``lmf_scan_chains.rpt`` of the same build. ``scan_en`` must be low in functional use.

Spare cells
-----------

Each grade holds 28 clusters of 26 RVT spare cells, 728 cells and 83.7 um2 in all, placed after the hold ECO on a 7 x 4 grid over the core. Every point of the core lies within 34.8 um (``lmf``) or 38.1 um (``lmf_6400``) of every cell of its nearest cluster. ``lmf_spares.rpt`` in the grade's views folder lists each spare by cluster, instance, cell and centre; the layout's spare stage writes it. A cluster holds:

============== ===== ==========================================
Cell (RVT)     Count Use
============== ===== ==========================================
SDFHx1         4     scan flop, no reset
NAND2xp5       3
NOR2xp33       3
AOI22xp5       3     with two inverters, a 2:1 multiplexer
OAI22xp5       2
XOR2xp5        2
INVx1          4
BUFx2          3
TIEHIx1        1     output open, for a fix that needs a 1
TIELOx1        1     holds every input of the cluster
============== ===== ==========================================

Spares are named ``spare_<cluster>_<index>_<cell>``. Every input, the flops' D, SI, SE and CLK among them, is tied to the cluster's net ``spare_<cluster>_tie_low``, and every output is open. The spares count in the utilization, since their sites are taken, but not in the hold-buffer or SLVT shares.

A metal-only change goes as follows, on the grade's released routed database:

* Take the spare cells of the cluster nearest the logic to change. Move their inputs from the tie net to the functional nets and connect their outputs to the loads; inputs that the function does not use stay on the tie net, or go to the cluster's TIEHI for a 1.
* A spare flop takes its clock from the nearest leaf net of ``clk``'s tree, which keeps it within that leaf's skew, and its SE from the nearest net of ``scan_en``'s buffer tree. It joins the scan chain whose flops lie nearest: its SI takes the QN of one chain flop, and its QN drives the SI that flop drove. The chain grows by one flop and, since every flop inverts, its output polarity flips, so the test controller must read the new length. A spare flop has no reset.
* Only the changed nets are routed again, and no cell moves.
* The sign-off configuration of the change is the grade's own, with a ``[frozen]`` section whose ``start`` is the released DEF and whose ``keep`` holds ``base_layers``, ``pins`` and ``outline`` (the same cells in the same places, fill too), and under ``layers`` any metal or via layer whose mask is kept as well. The sign-off command's frozen check then shows that only wires and vias changed.

An RVT x1 gate that drives up to 40 um of wire costs tens of ps at SS, and more with the detour that a metal-only route takes, so a fix fits only on a path that keeps that much setup slack. ``lmf_6400`` closes at 625 ps with little to spare on its worst paths, and there a metal fix meets the period only on a path with that much slack.

Power
-----

The supply pins are the M9 straps, 2 um wide, alternating VSS and VDD every 3.072 um across the block and running its full height. The first VSS strap is centred 2.08 um and the first VDD strap 5.152 um from the west edge. The drop is computed for a bump of each rail every 49.152 um along the die and every 50 um up it, the VSS bumps offset by half of each pitch (the specification, Power grid). A chip grid that feeds the straps less often than that must be analysed with the block's grid.

The block's power on the workload at each corner, counting each SRAM at its placeholder view's Liberty power plus the specification's figure (1, 2 or 3 mW in ``lmf``, 1.15, 2.29 or 3.43 mW in ``lmf_6400``), is in mW:

==================================== ============ ============ ============ ============ ============ ============
Part, mW                             ``lmf`` SS   ``lmf`` TT   ``lmf`` FF   6400 SS      6400 TT      6400 FF
==================================== ============ ============ ============ ============ ============ ============
SRAMs, 42 (estimate, TT views)       78.1         78.1         78.1         88.7         88.7         88.7
Registers                            17.7         21.4         28.1         20.3         24.5         32.1
Clock tree and clock gates           14.9         18.7         24.4         17.4         21.8         28.5
Other cells                          18.4         21.5         27.3         25.1         26.0         33.9
Total                                129.45       139.7        157.9        151.4        160.9        183.2
Leakage, included above              6.78         5.61         5.53         8.12         5.80         5.67
Of it, standard cells                1.37         0.19         0.12         2.71         0.38         0.25
==================================== ============ ============ ============ ============ ============ ============

(SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C.)

In this table and the threshold table below, the TT figures are runs signoff-13's (``lmf``) and signoff-12's (``lmf_6400``) and ``lmf``'s SS total is run power-ss-5's, all on the current layouts, and every other figure is release 1.6's, read on release 1.6's layouts by runs power-ss-3 and power-ff-3 (``lmf``, its SS parts among them) and power-ss-4 and power-ff-4 (``lmf_6400``).

The kit has no fast and hot corner: its FF views are at 0 C, where cells leak least, and its SS views at 100 C, where they leak most. A chip that budgets the block's worst case should take FF's dynamic power and SS's leakage together, 159.2 mW in ``lmf`` and 185.7 mW in ``lmf_6400`` by release 1.6's figures. The SRAM views are typical only, so the SRAMs' share, 78.1 and 88.7 mW, is the TT figure at every corner and is an estimate. The cells' leakage by threshold voltage, in uW:

========= ========== ========== ========== ========== ========== ==========
Threshold ``lmf`` SS ``lmf`` TT ``lmf`` FF 6400 SS    6400 TT    6400 FF
========= ========== ========== ========== ========== ========== ==========
RVT       189.4      15.6       10.2       155.5      13.0       8.3
LVT       367.9      37.3       18.0       430.5      49.5       22.0
SLVT      812.5      139.2      86.7       2,122.5    322.0      223.9
========= ========== ========== ========== ========== ========== ==========

By kind at SS on release 1.6's layouts, ``lmf``'s cells leak 990 uW in logic, 209 uW in the clock tree and gates, 150 uW in registers, 16 uW in hold buffers, 4.5 uW in port buffers and 0.8 uW in spares, and ``lmf_6400``'s 2,238, 213, 212, 17, 27 and 0.8 uW; the split of every kind and corner is in ``runs/power.rst``. ``lmf`` leaks less than ``lmf_6400`` mostly because it uses fewer than half as many SLVT cells (12,369 against 31,210 in signoff-12's layouts). The sign-off configurations read power at TT, where the drop is judged.

Every SRAM clock is gated by its port's accesses, so the SRAM share follows the traffic. At the TT figures the block's own static drop is 1.59% on VDD and 0.83% on VSS in ``lmf`` (run signoff-13), and 1.69% and 0.93% in ``lmf_6400`` (run signoff-12), worst on VDD at the delay lines on the west edge, with the bumps on the block's straps. The delay lines' register files have a denser grid of their own: M5 every 0.9 um and M6 every 1.8 um in ``lmf``, M5 every 0.6 um and M6 every 0.9 um in ``lmf_6400``. The drops of the levels add, so the 2% limit is shared between them: whatever the chip's grid and bumps drop above the straps must fit in the chip's own share, and on VDD the block leaves 0.41 points of its 2% in ``lmf`` and 0.31 points in ``lmf_6400``. In ``shift`` every SRAM clock runs, which adds about 45 mW at 200 MHz.

Known limits
------------

* Release 1.7 holds both grades (README). Every SRAM figure rests on the kit's abstracts with a typical timing view, so the GDS holds no SRAM layout and every SRAM timing and power figure is an estimate, the drop among them.
* The chip-context check gives the partners ideal latencies on leaf buffers and no chip wires. It shows what a chip balanced to the stated latencies sees, not how close a real chip tree comes to them.
* The block's VDD drop is 1.59% (``lmf``) and 1.69% (``lmf_6400``) at the delay lines, so it keeps 0.41 and 0.31 points of the 2% limit for the chip's grid and bumps.
* The procedure of a metal-only change (Spare cells) has not been carried out on a real change.
* Power at SS and FF reads the SRAMs at their typical view, and FF's dynamic power with SS's leakage is an estimate of the worst case, since the kit has no fast and hot corner.
