Timing models against flat timing
=================================

The chip times ``lmf`` from ``lmf_slow.lib`` and ``lmf_fast.lib``, so ``make check-model`` compares the boundary timing of each model with flat timing of the final netlist. For each corner it times the netlist with its SPEF, the kit's three threshold flavours and the SRAM views under the functional SDC, and it times a wrapper ``lmf_top``, whose ports are the model's pins, with the model alone and the same SDC. Each port's worst setup and hold slack is taken in both sessions. The check fails where the model's slack is more than 5 ps above the flat slack, where a port is missing from one session or timed in the flat session only, and where a session or its table is missing. The table goes to ``build/lmf/checks/lmf_model_timing.rpt``.

Run model-1 took the hand-off views of route-4 with the files of commit 4a5d2bf and this check's scripts, in 2 min 9 s, the two flat sessions side by side at two threads and about 2.3 GB each.

Port budgets on the model
-------------------------

The SDC counts every port budget from the mean clock arrival, through the sign-off helper's ``at_mean_arrival``, which names a reference register. The model has no registers to measure, so the flat session writes down the late and early clock arrival at each reference register, and the model session adds them to the SDC's port delays. OpenSTA counts a reference pin late on max paths and early on min paths, at the launch of an input and at the capture of an output, so the late arrival is added to every ``-max`` input delay and taken off every ``-max`` output delay, and the early arrival likewise for ``-min``.

======== ======= ============================================== ====== ======
Corner   Clock   Reference register                             Late   Early
======== ======= ============================================== ====== ======
SS       clk     ``u_verify.fetch_req_addr[38]$_DFFE_PP_``      327.7  276.9
SS       clk_csr ``u_csr.table_base_hi[3]$_SDFFE_PP0P_``        337.6  289.9
FF       clk     ``u_verify.u_compare.s3_window[69]$_DFFE_PP_`` 189.7  162.5
FF       clk_csr ``u_csr.hist_mask[8]$_SDFFE_PP1P_``            196.7  170.6
======== ======= ============================================== ====== ======

The model gives every arc, the AXI4-Lite port's included, from ``clk``. The model session therefore puts ``clk_csr`` on the ``clk`` port beside ``clk``, with the SDC's edges, and cuts the paths between the two clocks, so that each port is timed against the clock of its budget as in the flat design. The SRAM derates of the SDC find no cell in the model session. The cell and net derates apply to the model's instance as to every cell of the flat design. A port held by case analysis (``scan_en``) and the clock port are only marked, in both sessions.

Results
-------

Model slack less flat slack, in ps, the largest of each group. A positive figure means the model is optimistic.

====== ========== ===== ====== ========================= =========================
Corner Ports      Timed Check  Largest                   Smallest
====== ========== ===== ====== ========================= =========================
SS     m_axi_*    619   setup  +1.8 ``m_axi_rdata[18]``  -2.7 (outputs)
SS     m_axi_*    619   hold   +1.8 ``m_axi_araddr[35]`` -14.2 (inputs)
SS     s_axis_*   67    setup  +1.7 ``s_axis_tdata[57]`` -3.1
SS     s_axis_*   67    hold   +2.7 ``s_axis_tlast``     -2.0
SS     match_*    97    setup  +1.2 ``match_ready``      -2.5
SS     match_*    97    hold   +1.8 ``match_data[10]``   -8.0 (``match_ready``)
SS     s_axil_*   98    setup  -2.0 ``s_axil_rdata[15]`` -42.6 (inputs)
SS     s_axil_*   98    hold   +1.8 ``s_axil_rdata[27]`` -52.4 (inputs)
SS     rst_n      1     setup  +1.5                      
SS     rst_n      1     hold   -1.9                      
SS     others     33    setup  +1.7 ``scan_in[11]``      -2.5
SS     others     33    hold   +2.1 ``scan_in[14]``      -2.0
FF     m_axi_*    619   setup  +1.9 ``m_axi_rdata[247]`` -2.7 (outputs)
FF     m_axi_*    619   hold   +1.9 ``m_axi_arvalid``    -5.9 (inputs)
FF     s_axis_*   67    setup  +1.8 ``s_axis_tdata[57]`` -2.7
FF     s_axis_*   67    hold   +1.8 ``s_axis_tready``    -2.2
FF     match_*    97    setup  +1.4 ``match_ready``      -2.6
FF     match_*    97    hold   +1.8 ``match_data[34]``   -2.6
FF     s_axil_*   98    setup  -2.4 ``s_axil_rdata[6]``  -23.7 (inputs)
FF     s_axil_*   98    hold   +1.8 ``s_axil_rdata[14]`` -28.7 (inputs)
FF     rst_n      1     setup  +1.7                      
FF     rst_n      1     hold   -2.1                      
FF     others     33    setup  +1.8 ``scan_in[11]``      -2.7
FF     others     33    hold   +1.8 ``csr_phase``        -2.2
====== ========== ===== ====== ========================= =========================

Every port of the model is in the netlist and the other way round, and no port is timed in the flat design alone. The 128 ports untimed in both are the 114 constant outputs and 14 unread inputs that the interface defines. The report of the SS run begins::

   ss     m_axi_*  706   619   setup +1.8    m_axi_rdata[18]  157.7 155.9
   ss     m_axi_*  706   619   hold  +1.8    m_axi_araddr[35] 137.2 135.4
   ss     s_axis_* 67    67    setup +1.7    s_axis_tdata[57] 101.9 100.3
   ss     s_axis_* 67    67    hold  +2.7    s_axis_tlast     91.9  89.2

The model is within 2.7 ps of flat timing on the optimistic side. Most signs follow the clock: setup into the block and hold out of it read 1.1 to 1.9 ps better in the model, and hold into it and setup out of it about 2 ps worse, as if the model's clock arrived about 2 ps later. A few stream and scan inputs read up to 2.7 ps better in hold. The SDC's buffer on the clock port alone gives the opposite sign, since it drives the model's lumped 11.9 fF in 23.9 ps (late, SS) against 28.4 ps into the extracted clock net. The remaining shift lies in the model's own arcs, and it is well inside the limit, so it was not traced further.

The AXI4-Lite inputs read 32 to 52 ps worse in the model at SS and 17 to 29 ps worse at FF. In the path examined (``s_axil_wdata[0]`` at SS), the flat timing credits 34 ps of clock reconvergence pessimism for the clock path that the ``clk_csr`` reference register and the capturing register share up to the divider gate, which a model can't hold. This errs on the safe side.

Derates
-------

The model's clock-to-output arcs carry no derate, while its setup and hold arcs already hold the block's derated paths. With the SDC's 5% cell and net derates taken off after the SDC in the model session, every output read optimistic, so the check would fail:

====== ================= ================= ============
Corner Outputs, setup    Outputs, hold     Inputs
====== ================= ================= ============
SS     +19.6 to +26.2    +22.5 to +27.6    +4.9 at most
FF     +9.6 to +13.5     +13.5 to +16.6    +2.8 at most
====== ================= ================= ============

The inputs moved by at most 4.9 ps, which is the derate on the wrapper's own input drivers: a delay derate does not touch a timing check, so the chip's derate does not reach the model's setup and hold arcs. A chip that derates every cell and net by 5%, the block's instance included, and puts no derate on timing checks therefore times the model as flat, and that is the one rule that the integration notes give. In a session of OpenSTA with ``set_timing_derate -late 1.5`` on every cell, a register's library setup time stayed at 19.66 ps while its clock-to-output delay grew by half.

Bad input
---------

``scripts/bad_model.py`` writes a copy of ``lmf_slow.lib`` in which every setup table of the 66 stream inputs (``s_axis_*``) is 20 ps smaller. The check at SS on that copy fails::

   bad_model: 132 setup tables on 66 pins matching s_axis_* changed by -20 ps
   ss     s_axis_* 67    67    setup +21.7   s_axis_tdata[57] 121.9 100.3
   FAIL ss setup: the model is optimistic by +21.0 ps at s_axis_tdata[0] (model 134.9 ps, flat 113.8 ps), limit 5 ps
   check-model: FAIL

A model table with one port left out failed with ``port match_valid is in the flat netlist but not in the model``, a table line cut short with ``unparsed line``, and a model session without the flat session's arrivals with ``no clock arrivals from the flat session``.

Release 1.2
-----------

Release 1.2 adds ``lmf_typ.lib``, written at TT in a session of its own like the others, and ``make check-model`` now compares SS, FF and TT. Its hand-off SPEF is OpenROAD's extraction of the final DEF, which equals the sign-off command's (runs, chip). On that SPEF the check failed on one port (model-2)::

   FAIL ss hold: the model is optimistic by +6.7 ps at scan_in[1] (model 126.7 ps, flat 119.9 ps), limit 5 ps
   FAIL tt hold: the model is optimistic by +6.0 ps at scan_in[1] (model 94.6 ps, flat 88.6 ps), limit 5 ps

``scan_in[1]`` drove 19.4 fF of wire straight into its first cell, and the model lumps that wire into the pin's 19.6 fF, while flat timing lets the driver see a shielded part of it. A model written by OpenROAD's ``write_timing_model`` instead read up to 16.7 ps optimistic on the memory port and gave supply pins that the netlist lacks (model-3). The hold ECO of run gate-6 places a BUFx4 2 um inside the ``scan_in[1]`` pin, and the check then passes at every corner (model-4):

====== ========== ====== ========================= ==========================
Corner Ports      Check  Largest                   Smallest
====== ========== ====== ========================= ==========================
SS     m_axi_*    hold   +3.9 ``m_axi_rdata[196]``
SS     others     hold   +3.0 ``scan_in[4]``
FF     m_axi_*    hold   +2.4 ``m_axi_rdata[194]``
TT     m_axi_*    hold   +3.7 ``m_axi_rdata[194]``
SS     match_*    setup                            -1.9 ``match_data[15]``
FF     s_axil_*   setup                            -2.2 ``s_axil_rdata[0]``
====== ========== ====== ========================= ==========================

The session fixes of this release: an input port without a load, which the new extraction leaves out of the SPEF, is no longer taken for a net without parasitics, and a port's net is found by its name.

Release 1.3: pin wire at the memory port (model-5, model-6)
-----------------------------------------------------------

Run gate-7 (the output hold budgets of release 1.3) failed ``make check-model`` (model-5)::

   FAIL ss hold: the model is optimistic by +5.3 ps at m_axi_rdata[191] (model 31.4 ps, flat 26.1 ps), limit 5 ps
   FAIL ss hold: the model is optimistic by +5.1 ps at m_axi_rdata[199] (model 30.8 ps, flat 25.7 ps), limit 5 ps

The cause is the one found at ``scan_in[1]``: these pins on the south edge drive 17.9 and 16.2 fF of wire to an input buffer about 70 um inside the block, and the model lumps that wire into the pin. Over all 437 inputs the optimism follows the pin wire: the 39 inputs with more than 12 fF read up to 5.3 ps optimistic, the others at most 3.3 ps. The hold ECO now puts a BUFx4 2 um inside each of those 39 pins, beside the one at ``scan_in[1]`` (``flow/eco.mk``), and run gate-8 is gate-7 with those buffers. On gate-8 ``make check-model`` passes (model-6), at most 3.2 ps optimistic, at ``m_axi_rdata[219]`` (11.2 fF, no buffer), hold at SS.

Hand-off SDC per corner (handoff-1, handoff-2, model-7)
-------------------------------------------------------

Until release 1.3 both sessions of ``check-model`` read the block's own constraints, which measure each output's hold figure in the session, while the hand-off ``lmf.sdc`` came from the layout's two-corner session with SS's figure at every corner. ``make views`` now writes one SDC for each corner and mode, and ``check-model`` reads the functional one of each corner in both its sessions. The flat session learns each clock's reference register from the file's ``-reference_pin`` and fails where an output's ``-min`` lies more than 0.01 ps from minus the late less early arrival at that register, and the model session shifts each port delay by the flat arrival at that pin.

- handoff-1 wrote the six files on release 1.3's layout (the rebuild of power-4). The layout tool, holding FF alone, took ``u_verify.job_end[476]`` as the reference register of ``clk`` where sign-off takes ``u_admit.ctx_job[191][1]``, and wrote -27.05 ps where sign-off measures -24.20 ps, so OpenROAD writes the files. Its nine ``-min`` figures then equal signoff-8's to 0.1 ps: -51.84 and -47.15 ps at SS, -24.20 and -25.31 at FF, -35.05 and -33.16 at TT on ``clk`` and ``clk_csr``, and -51.01, -27.39 and -30.86 ps in shift.
- handoff-2 ran ``check-model`` on those files: PASS, at most 3.2 ps optimistic, as model-6. Its first try failed on the 14 unread inputs, such as ``m_axi_bid``, to which a literal reference pin gives a slack of minus their arrival though no path starts there; an input that drives nothing is now untimed.
- model-7 ran ``check-model`` on gate-13: PASS, at most 2.3 ps optimistic (``scan_in[0]`` hold at TT). The layout tool now keeps every input's buffer at its pin, so no input drives a long wire into the model's pin.

======== ================== ================== ================== ==================
Corner   ``clk``, 1.3       ``clk_csr``, 1.3   ``clk``, gate-13   ``clk_csr``, gate-13
======== ================== ================== ================== ==================
SS       -51.84             -47.15             -51.69             -45.65
FF       -24.20             -25.31             -28.08             -25.21
TT       -35.05             -33.16             -36.92             -32.76
======== ================== ================== ================== ==================

The table gives each hand-off SDC's output ``-min`` in ps (``func``; handoff-1 and gate-13's views). ``check-own-fails`` gained the model-corner case: FF timed under SS's file must fail, and does (handoff-4, which reads the reference register that SS's file names)::

   FAIL ff: the outputs' -min on clk is -51.84 ps, but the late less early arrival at u_match_out.queue_word[24][14]$_DFFE_PP_/CLK is 27.32 ps

Not checked
-----------

* The ``shift`` mode, which the chip times flat (runs, chip).
* Both SPEF files hold the same extraction, so the fast corner checks the model's cells at FF on the slow corner's RC, as the flat design is timed.
* The model's minimum period and pulse width, its clock tree path arcs and the abstract's pins against the model's.
