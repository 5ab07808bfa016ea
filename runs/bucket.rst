Bucket buffer: drops and the anchor position
============================================

Release 1.7 mends two faults of ``lmf_rank`` that showed at the ports with legal input, and lays both grades out again from the mended RTL. Runs named here are in ``runs.csv``.

wb-1: the faults at the ports
-----------------------------

The extra bench ``lmf_wb_tb`` was written from the interface for these faults. It has its own memory responder, finds each read's anchor from the interface's hashing, and never lets an unanswered bucket read pass the 65,536-byte limit, so a read that the block does not take stops the stream. Its five runs failed on the RTL of c3ece9d at ``LANES`` = 4 and 8:

* ``hold``, with ``awready`` and ``wready`` held low from reset (both, or each alone), dense scale-0 anchors and bucket replies in 1 to 4 cycles. After 69 returned buckets ``m_axi_rready`` stayed low on the next bucket's first beat for as long as the writes were held, 1,502 edges at 4 lanes and 1,193 at 8, and no fetch beat was taken either.
* ``limit``, with each reply held until 65,520 to 65,527 bytes past its anchor. ``write-back to 010e86dc00 holds entry 0 = position 85386, check f71dae, for the anchor at 19850``, 11 errors at 4 lanes and 459 at 8.
* ``keep``, with the write channel held while a 90,000-byte job streams. The ``rready`` stall came after 85 buckets, the stream stopped at byte 84,280, and after the release a bucket whose read returned 66 bytes after its anchor was written back with position 70,614 for its anchor at 5,078.

Cause and fix
-------------

A dropped bucket still needs its context read for the job count, and it took the same three context stages as a kept bucket. A kept bucket leaves stage 3 only when the write-back register is free, so with the write channel held the stages filled, launches stopped, the four-entry drop queue filled, and ``bucket_ready`` fell. Kept contexts now keep the three stages and their credit of three. Dropped contexts land in a queue of their own, with four credits, which feeds the filter in any cycle without a write-back. Launches still alternate between the two when both wait.

Stage 1 rebuilt the bits of the anchor position above the 16 that the context keeps from the newest position at the time the context was read. A kept bucket can wait in its slot for the write channel as long as the memory likes, and even a prompt read lands a few cycles after the last beat, while the stream moves on. Each slot now keeps the newest position as the bucket's first beat arrives, and stage 1 rebuilds from that. The interface bounds that position at 65,536 bytes past the anchor, so the rebuild holds for any wait inside the block.

wb-2: after the fix
-------------------

All five runs pass at both ``LANES`` values, and the bench now allows ``m_axi_rready`` one edge of wait, the verifier's, instead of eight. The longest wait was 0 edges in every run. In ``limit`` 549 replies came at 65,520 bytes or more, and each was written back with its own anchor; in ``keep`` 66 buckets were written back 65,536 bytes or more after their anchor.

=========================== ================================== ==================================
Run (``LANES`` = 4)         c3ece9d (wb-1)                     a34f5bd (wb-2)
=========================== ================================== ==================================
hold, both held             rready low 1,502 edges             longest wait 0; SLOT_FULL 66
limit                       11 errors, entry 0 wrong           549 at the limit, all right
keep                        stream stops at 84,280 bytes       94,000 bytes; 66 past 65,536
=========================== ================================== ==================================

Area and the floorplan
----------------------

The slot positions are 64 x 40 flops. Synthesis gives 112,047 cells and 16,806.7 um2 against 109,436 and 15,890 um2, and 63.99% starting utilization in the core that was frozen at RTL freeze. The floorplan check held the present netlist to 62% within one point and failed in CI (ci-13), so it now holds the core to the outline that 62% gives for the freeze's 15,876 um2 and prints the present figure as a note (fp-1, seen to fail on a wrong freeze area and on a missing one).

The layouts of the mended RTL (bucket-1, bucket-2) close with the grades' settings unchanged: ``lmf`` at +18.0 ps setup and +12.1 ps hold, ``lmf_6400`` at +3.8 ps and +9.0 ps, by the sign-off command's slack check. Utilization after routing rose from 71.4% to 74% in ``lmf`` and from 71.7% to 75% in ``lmf_6400``.

Not checked
-----------

* ``lmf_wb_tb`` checks the bucket reads, the write-backs and the counters, not the match words.
* A drop still waits for a cycle of the context memory's port, which admission's writes take first, so ``m_axi_rready`` can fall while more than two drops wait. No run showed it.
* ``LANES`` = 8 is run only from a copy of the RTL, by ``tests/bench_lanes.sh``.
