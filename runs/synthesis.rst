First synthesis and the lane count
==================================

The first full synthesis set ``LANES``. Both runs used the RTL of commit c014c42, the slow-corner LVT and RVT libraries, inferred clock gates and kept registers, with ``LANES`` set to 8 (run syn-1) and to 4 (run syn-2) in ``lmf_pkg``.

======================== ========== ==========
Figure                   syn-1 (8)  syn-2 (4)
======================== ========== ==========
Cells                    152,677    108,239
Registers                27,015     24,790
Clock gates              3,756      3,423
Cell area (um2)          21,377     16,271
Slack by layout estimate +2 ps      +8 ps
======================== ========== ==========

Synthesis attributes 29% of the gates at 8 lanes to ``lmf_hash``, and 14% to the byte table reads alone. Each of the 4 x ``LANES`` lookups a cycle is a 256-entry table of 61-bit constants, about 2,400 cells. The verifier's beat alignment and the match output queue come next.

``LANES`` = 4 comes nearest the 80,000-cell estimate, so the RTL takes it from commit c014c42 on. It is also within the size at which the sign-off command fits this machine (about 110,000 synthesized cells). The registers hardly change with the lane count, because the bank queues' pointers, the context tags, the candidate pool and the output queue do not depend on it.

Not done here: no other lane count was tried, since the RTL supports only 4 and 8.

Synthesis of both grades
========================

Both grades take one synthesized netlist, synthesized at ``lmf``'s 714 ps: the DDR5-6400 grade ``lmf_6400`` closes 625 ps in placement, sizing and threshold voltage, since synthesis at the tighter clock could only add cells and one sign-off run fits about 110,000 (the plan, DDR5-6400 grade). The grade's constraints read the grade file at synthesis too, with ``LMF_GRADE`` = ``lmf`` (tools/synth.mk).

============================ =========== ================ ===================
Run                          Commit      Cells (both)     Cell area (um2)
============================ =========== ================ ===================
release 1.4 (syn-4's flow)   aa088e5     108,983          15,869.5
syn-5, counters' reset       428deee     109,436          15,890.0
============================ =========== ================ ===================

syn-5 differs from release 1.4 by one register, ``reset_counters_n``, and the counters' reset taken from it (runs/grade.rst, grade-4). Synthesis gave 453 cells more (367 logic cells, 86 buffers, one flop) and 20.5 um2: the changed cone moved the estimate's worst path, and the mapping around it changed with it. That takes 453 of the roughly 1,000 cells of room; the netlist stays under the 110,000 that one sign-off run fits, with 564 to spare.
