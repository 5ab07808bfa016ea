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
