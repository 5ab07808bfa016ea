Chip-context timing
===================

The ASIC carries four ``lmf`` engines, one per DDR5 channel. ``make check-chip`` builds the chip-level netlist in which they are timed, times it flat at SS, FF and TT in ``func`` and ``shift``, and times it again in ``func`` with each engine as its timing model. It runs in ``make check-own`` and so in ``make signoff``, and writes ``build/lmf/checks/lmf_chip_timing.rpt``.

The chip netlist
----------------

``scripts/chip_netlist.py`` reads the port list of the hand-off netlist and writes ``lmf_chip``: four instances of the final netlist, ``u_engine0`` to ``u_engine3``, and a partner register (DFFHQNx1) at every port bit of every engine, 4,176 in all. Inputs are launched from a partner and outputs captured by one. ``rst_n`` comes from a chip reset register and the scan ports from test registers, all on the chip's ``clk``. The AXI4-Lite partners run on a chip clock gate (ICGx1) whose enable is the captured ``csr_phase``, and the chip constraints define ``chip_csr_N`` at its output with the edges of the block's own ``clk_csr`` (1, 2 and 5). The gate's test enable is the engine's ``scan_en``, so in ``shift`` the CSR partners run on ``clk``.

The chip clock port is ideal. Each engine's ``clk`` pin hangs on its own BUFx4 from it, the driver that the block's constraints give every input, so the engine's clock tree sees the same driver as in sign-off and no chip wire.

Every partner takes the latency that the integration notes ask of a chip: the late and early arrival, in this session, of the register that the block's own constraints take as the mean arrival (``at_mean_arrival``), for ``clk`` or for ``clk_csr``. The latency is set on the partners' clock pins as ideal latency (``constraints/lmf_chip_func.sdc``, ``constraints/lmf_chip_shift.sdc``). The chip's tree above the engine's pin would add to both sides alike, so the partners stand for a tree balanced to the block's mean insertion whose own variation is the block's. The 5% early and late derates apply to every cell and net, the engines' included, and nothing derates the timing checks.

Each engine reads the block's SPEF under its own instance path. OpenSTA does not join a net across an instance's pin, so in a first session (chip-0) the wires of the 1,692 port nets driven from the chip reached none of their loads inside the engines. ``scripts/chip_spef.py`` therefore writes each engine's port nets once more under their chip names, with the partner's pin in place of the port and the net's coupling capacitance to ground, as the timer takes it in the block's own session. After it, the report of the annotation lists no engine driver with a load and no parasitics, and no net short of a load.

Sessions
--------

``scripts/chip_timing.tcl`` runs three kinds of session at each corner, in a session of its own:

* ``block``: the block alone under its own constraints, in OpenROAD. It gives the reference registers, every port's slack, the worst path inside the block (from a cell of the block to a cell of the block) and the worst of every path. Its ``at_mean_arrival`` leaves the SRAMs out of the mean, as in sign-off; OpenSTA alone, without the database, took them in, picked other reference registers, and read the block 1.7 ps off sign-off at TT (chip-2, a first try).
* ``chip``: the chip netlist flat, in OpenSTA, about 7.8 GB and 6 to 7 minutes at four threads. Each engine's path group ``inside_u_engineN`` holds the paths from a cell of that engine to a cell of it; a boundary path starts or ends at a partner. A port's boundary slack is read at its partner's pin on the engine's side.
* ``model``: the same chip netlist with ``lmf`` read as ``lmf_slow.lib``, ``lmf_fast.lib`` or ``lmf_typ.lib``, the partners clocked with the latencies measured in the flat session. The model gives every arc from its ``clk`` pin, so ``clk_csr_N`` is defined on that pin beside ``clk`` and each port is timed against its own clock.

``scripts/chip_report.py`` judges the tables. It fails on a missing or unfinished session, a driver with a load and no parasitics inside an engine, a partner whose clock latency differs from its engine's reference by more than 0.01 ps (read from one launch and one capture path of each port group and engine), a port timed in the block alone but not at its partner, a negative slack that ``signoff/pending`` does not list under ``lmf_chip:``, an inside figure more than 0.5 ps from the block alone, a block figure more than 0.5 ps from the sign-off command's slack items, a session's worst path that is neither a boundary nor an inside figure, and a model more than 5 ps optimistic at any port.

The kit's clock gates carry a ``when`` on ENA and SE that OpenSTA reads as no clock while scan_en holds them open. As in the sign-off command's timing, the sessions read a copy of the register libraries without it, since with the gates held open in ``shift`` most clock pins would otherwise have no clock (the project's clock check measures the tree in ``func`` for that reason).

Extraction
----------

Run chip-1 timed ``func`` at SS with the hand-off SPEF of release 1.1, which the layout tool had extracted, and the block alone once more with the sign-off command's own extraction of the same DEF:

============================== ====================== ======================
Figure at SS, ``func`` (ps)    Layout tool's SPEF     Sign-off extraction
============================== ====================== ======================
Worst setup, every path        +18.09                 +18.53 (sign-off +18.63)
Worst hold, every path         +19.93                 +17.89 (sign-off +18.00)
Worst setup inside             +21.20, ingest to hash +33.20, ranker
Worst hold inside              +29.22                 +26.85
============================== ====================== ======================

The layout tool's extraction reads hold 2.0 ps better than the sign-off extraction, so a chip that timed the hand-off SPEF would have read the block's hold margin 2 ps too high. Since this release the final stage extracts the hand-off SPEF with OpenROAD's extractor from the final DEF, with the kit's via resistances (``flow/extract.tcl``). For release 1.1's DEF the file equals the sign-off command's extraction byte for byte but for the date, and the block sessions then equal the sign-off command's slack at every corner and mode (chip-2 and chip-3).

Timing models
-------------

On the new SPEF, ``make check-model`` failed (model-2): the model read the hold of ``scan_in[1]`` 6.7 ps better than flat timing at SS, 6.0 at TT and 4.5 at FF::

   FAIL ss hold: the model is optimistic by +6.7 ps at scan_in[1] (model 126.7 ps, flat 119.9 ps), limit 5 ps
   FAIL tt hold: the model is optimistic by +6.0 ps at scan_in[1] (model 94.6 ps, flat 88.6 ps), limit 5 ps

The pin drives 19.4 fF of wire to its first cell, an inverter, and the model lumps that wire into a pin capacitance of 19.6 fF. The BUFx4 that drives the pin sees less than the whole wire in flat timing, which shields its far end, so flat data arrives earlier. A model written by OpenROAD instead of the layout tool was worse, up to 16.7 ps optimistic on the memory port with supply pins that the netlist lacks (model-3), and was not taken.

The hold ECO now first places a BUFx4 2 um inside the ``scan_in[1]`` pin (``LMF_ECO_PORT_BUFFERS`` in ``flow/eco.mk``), so that the pin drives that buffer alone (run gate-6). The hold rounds then gave 257 and 1 buffers, against 257 and 2 in gate-5, and ``make check-model`` passes at SS, FF and TT, at most 3.9 ps optimistic (``m_axi_rdata[196]``, hold at SS, model-4).

Results
-------

Run chip-3 timed gate-6, the layout of release 1.2, against the sign-off command's slack items of run slack-2 on the same build, and passed with five listed misses. Its flat sessions ran with the scripts of commit 561f2b4; the model sessions were run again by hand with that commit's chip constraints, after a first pass had left every ``clk`` port of the model untimed (a clock defined on a pin stops the clocks that arrive there, so the engine's ``clk`` pin now carries a copy of ``clk`` beside ``clk_csr``). The four engines read alike. A chip session took 6 to 7 minutes at four threads and 7.8 GB; the whole check about 25 minutes. From its report::

   Partner clock latency, ps (late / early at the engine's reference register)
     func  ss  u_engine0 clk_csr   371.9 /   321.9  (2 partners)
     func  ss  u_engine0 clk       355.1 /   306.8  (10 partners)
   Boundary, worst slack in ps of each engine and port group (flat)
     func  ss     u_engine0  memory     235.8     42.6  m_axi_arready / m_axi_wdata[24]
     func  ss     u_engine0  csr        645.7    -13.2  s_axil_wstrb[0] / s_axil_awready
     func  ff     u_engine0  memory     448.6      9.5  m_axi_arready / m_axi_wdata[26]
   Inside each engine against the block alone, worst slack in ps (tolerance 0.5 ps)
     func  ss     u_engine0     33.20    33.20    26.85    26.85
     func  ff     u_engine0    170.51   170.51    10.43    10.43
   The block alone against the sign-off command's slack, worst of every path in ps (tolerance 0.5 ps)
     func  ss  setup    21.33  sign-off    21.33
     func  ff  hold     10.43  sign-off    10.43
   MISS func-ss:u_engine0/s_axil_awready hold -13.2 ps (listed in the pending file)
   check-chip: PASS

============ ===================== ===================== ================ ================ ==========
Mode, corner Boundary setup (ps)   Boundary hold (ps)    Inside setup     Inside hold      Model
============ ===================== ===================== ================ ================ ==========
func SS      +235.8                -13.2 (5 listed)      +33.2            +26.9            +2.2
func FF      +448.6                +9.5                  +170.5           +10.4            +2.7
func TT      +373.0                +4.5                  +132.1           +19.8            +2.3
shift SS     +4,235.7              +4.8                  +4,319.2         +26.9
shift FF     +4,621.5              +9.6                  +4,456.5         +10.4
shift TT     +4,492.6              +12.7                 +4,418.1         +19.8
============ ===================== ===================== ================ ================ ==========

The model column gives the largest amount by which a model reads a port better than flat timing. Models read up to 10.2 ps worse than flat timing on the memory port's hold at SS and on the CSR port, where flat timing credits the common clock path of the divider gate.

The misses are five CSR outputs at SS: ``s_axil_awready`` (-13.2 ps), ``s_axil_bvalid`` (-9.6) and ``s_axil_rdata`` bits 30, 26 and 24 (-5.6, -2.9, -2.5), in every engine, flat and with the model. The block's output budgets count from the early arrival at the reference register, while a partner balanced to the mean captures on its late latency, 50 ps later at SS and 27 ps at FF. These outputs leave registers early in the ``clk_csr`` tree with less hold margin than that. The block's own constraints cannot see it, and the cure lies on the chip's side of the port, so the five stand in ``signoff/pending`` and the integration notes ask the chip for 14 ps of hold repair there. At FF and TT every boundary path meets hold, the lowest +4.5 ps at ``s_axil_awready`` at TT.

Bad inputs
----------

``make check-own-fails`` runs the check twice more, ``func`` at SS alone, on a bad input each. Run fails-4 made the same two calls on gate-6, with the sign-off slack items of slack-2, and run fails-5 ran the whole target on the signoff-7 build; both cases failed with the expected message:

* Engine 3's SPEF read under ``u_engine2`` a second time (``CHIP_SPEF_PATHS``)::

     FAIL chip func ss: u_engine3 has 135424 nets without parasitics and 0 with parasitics short of a load, first u_engine3/_111773_/Y
     FAIL chip func ss: u_engine3 inside hold -9.52 ps, the block alone 26.85 ps, ...

* The chip constraints with every ``set_clock_latency -max`` and ``-min`` line taken out, so that the partners sit at the clock port::

     FAIL chip func ss: 10 partners of u_engine0 on clk arrive at 0.0 to 0.0 ps late and 0.0 to 0.0 ps early, its reference register at 355.1 and 306.8 ps
     FAIL chip func ss: hold slack -120.2 ps at u_engine3/scan_in[0]

In the development runs the check also failed on a block table written with the macros in the mean (1.7 ps off sign-off at TT), on model sessions that timed no ``clk`` port, and on the 14 unread inputs, whose partners the first version took for nets without parasitics.

Partner clock edges (release 1.3)
---------------------------------

Run chip-3 read the five CSR misses as a budget fault: the block counts output hold from the early arrival at its reference register, while the partner captures on its late latency, about 50 ps later at SS. That spread cannot explain them. The block alone read ``s_axil_awready`` at +159.4 ps of hold at SS, and the chip at -13.2 ps, 172.6 ps apart. A path report of that output in chip-3's netlist at SS (trace-2, the chip session with one ``report_checks`` added) showed where the rest went::

   476.24   data arrival time
   371.89   clock network delay (ideal)      chip_csr_0 at the partner
     8.00   clock uncertainty
   109.54   library hold time                DFFHQNx1 u_chip_e0_out_s_axil_awready
   -13.19   slack (VIOLATED)

The partner needs 109.5 ps of hold. The same cell needs 13.4 ps behind a sharp clock edge, in a session of one register, and its hold table ends at 64 to 69 ps at a 320 ps edge. One chip clock gate, an ICGx1, drove the clock pins of all 106 CSR partners of an engine, so their edge lay far beyond the table. The latency at the partner was the ideal one that the notes state, but the timer still takes the slew of the real net. The ``clk`` partners hung on the ideal clock port, with no edge at all, so their hold time read low.

A chip tree ends in leaf buffers, as the block's does. ``scripts/chip_netlist.py`` now hangs every partner's clock pin on a BUFx12 leaf (the cell that the block's tree ends in) of at most 16 clock pins, fed from the clock port or from the CSR gate. The latencies stay the ideal ones of the notes, set on the partner pins. Each chip session writes the slowest clock edge at each engine's partners, and the report fails above 60 ps, the kit's clock-pin limit in sign-off. The edges now read 16.5 ps (``clk``) and 21.8 ps (CSR) at SS, 9.5 and 11.6 at FF, and 11.7 and 14.7 at TT.

On release 1.2's layout (run chip-4, gate-6, with the output budgets below in the block's constraints) the check passes with no listed miss. Worst boundary hold of engine 0, in ps:

========================= ======== ======== ========
Port group                SS       FF       TT
========================= ======== ======== ========
memory                    +37.5    +7.1     +20.5
match                     +38.4
CSR (``s_axil_awready``)  +76.3
========================= ======== ======== ========

The five CSR outputs of chip-3 read +76.3 ps and more. The block's release 1.2 layout therefore met hold in the chip at every corner. What failed was the check's model of the chip's clock network.

Output hold budgets
-------------------

The spread is still real, and the block's constraints now carry it (the specification, Port hold budgets): every output's ``-min`` is minus the late less the early arrival at the reference register, measured at each corner in the session that reads the constraints. The inputs keep 0. In the block alone the lowest output hold on gate-6 fell from +117.8 to +72.1 ps at SS, from +50.5 to +25.7 ps at FF and from +74.5 to +43.6 ps at TT, all at ``m_axi_wdata[26]``, and the worst of every path did not change.

The flow's repair holds SS and FF in one session, where the larger figure, SS's, serves both. In run gate-7 (the constraints above, the hold ECO judging each corner alone) the repair after the tree took 368 more ends and 802 more buffers than gate-6, at the memory port's and match port's outputs at FF. The hold ECO then found 14 ends under its 14 ps margin at SS and 254 at FF, against 257 at FF alone before. Hold buffers rose from 4.61% to 4.94% of cell area (check-hold-area), within the 7% limit, and SLVT cells from 10.63% to 12.05%. Sign-off's slack and electrical items on gate-7 passed (slack-3): setup +22.6 ps at SS, hold +11.4 ps at FF, +18.3 at SS and +15.7 at TT.

Run chip-5 timed gate-7: every boundary hold positive, the lowest +61.8 ps at SS, +20.7 at FF and +37.6 at TT (``m_axi_rready``), +89.3, +38.5 and +59.1 ps on the CSR port; every inside figure equal to the block alone and every block figure within 0.03 ps of slack-3; models at most 4.6 ps optimistic in the chip (the memory port's hold at FF). ``check-model`` failed on gate-7 (model-5): the model read the hold of ``m_axi_rdata[191]`` 5.3 ps and ``m_axi_rdata[199]`` 5.1 ps better than flat timing at SS, for the reason found at ``scan_in[1]`` in release 1.2. Those pins drive 17.9 and 16.2 fF of wire to an input buffer 70 um inside the block. Among the 437 inputs, the 39 with more than 12 fF of pin wire read up to 5.3 ps optimistic, and the rest at most 3.3 ps. The hold ECO now puts a port buffer beside each of the 39 (``flow/eco.mk``), which gives release 1.3's layout (gate-8, ``runs/signoff.rst``).

Per-corner hand-off SDC (handoff-3, chip-6)
-------------------------------------------

The block sessions now read the hand-off SDC of their corner and mode (``lmf_func_fast.sdc`` at FF and so on) instead of the block's own constraints, so the comparison with the sign-off command's slack shows that each file times the block as sign-off does. They learn each clock's reference register from the file and fail where an output's ``-min`` is not that corner's figure.

- handoff-3 ran ``make check-chip`` on release 1.3's layout with the six files of handoff-1 (13 min 28 s): PASS with no listed miss. The block alone equals the command's slack within 0.04 ps at every corner and mode (func SS setup +21.76 ps, hold +18.90 ps, FF hold +11.37 ps), and the boundary and model figures are signoff-8's.
- chip-6 ran it on gate-13 (16 min 34 s), with gate-13's slack check (``--only slack,electrical``) as the sign-off figures: PASS with no listed miss. The block alone equals the command to 0.04 ps in both modes (func SS setup +21.40 ps, hold +30.56 ps; FF hold +12.12 ps; TT hold +20.55 ps). Every boundary hold is positive, the lowest +63.2 ps at SS, +20.0 ps at FF and +37.8 ps at TT in ``func`` (+72.4, +22.2 and +40.4 ps in ``shift``), and the models read at most 2.0 ps optimistic inside the chip.

============================== ====================== ======================
Figure                         signoff-8 (1.3)        chip-6 (gate-13)
============================== ====================== ======================
Lowest boundary hold, SS       +60.8 ps               +63.2 ps
Lowest boundary hold, FF       +20.7 ps               +20.0 ps
Lowest boundary hold, TT       +37.4 ps               +37.8 ps
Models inside the chip         2.2 ps                 2.0 ps
============================== ====================== ======================

Not checked
-----------

* A chip clock tree: the partners take ideal latencies, so the run shows what a chip balanced to the stated latency sees, and not how close a real tree comes to it.
* Chip wires between a partner and its port, which have no parasitics: each partner sits at its port.
* A timing model of the scan ports in ``shift``. The chip times ``shift`` flat from the netlist and SPEF, as the ``shift`` sessions here do.
* Crosstalk, which no check of the project times.
