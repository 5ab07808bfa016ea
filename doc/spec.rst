Vanilla-LMF specification
=========================

Vanilla-LMF is the long-range match finder of one DDR5-5600 channel's engine in an archive-compression ASIC. It is one flat block, ``lmf``, on ASAP7 at 1.4 GHz, with about 80,000 standard cells and 42 SRAM macros. The core clock is the memory controller's half-rate clock, so the 256-bit memory port matches the channel's peak rate.

The block hashes every input byte at three window lengths (64, 256 and 1,024 bytes), turns about one position in 256, 1,024 and 4,096 into an anchor, and looks each anchor up in that scale's bucket table in DRAM. Returned buckets give candidate positions. The best two of each anchor join one pool for all scales, and verifier engines compare the best candidates with real data, extend them up to 4 KiB and emit position, offset and length. Everything that is seen at the ports and registers is in the interface document; this document gives the design behind it.

Sizes
-----

``LANES`` in ``lmf_pkg`` sets the hash lanes, the verifier engines and the ingest rate. The plan is 8, and 4 to 8 are accepted after trial synthesis. The RTL supports 4 and 8, the two values that divide the 8-byte beat, because other values would need a gearbox with a remainder and bring no saving that 4 does not. Throughput is one input byte per lane per cycle.

The first full synthesis gave 152,957 cells at 8 lanes and 108,239 at 4 (runs/synthesis.rst). The hash lanes alone are about 78,000 cells at 8 lanes, because each of the 32 byte table lookups a cycle costs about 2,400 cells. We set ``LANES`` to 4, the value nearest the 80,000-cell estimate. The block then takes 4 bytes a cycle, one beat every second cycle.

================================ ===================================
Item                             Value
================================ ===================================
Clock                            714 ps (``clk``), 1,428 ps (``clk_csr``)
Input rate                       ``LANES`` bytes a cycle
Anchors at random data, 8 lanes  8 x (1/256 + 1/1,024 + 1/4,096), one per 24 cycles
Contexts                         256
Bank queues                      32 x 32 entries
Candidate pool                   16
Verifier engines                 ``LANES``
Local window                     16 KiB
Open jobs                        16
================================ ===================================

Clocks and reset
----------------

``clk`` enters at the south edge centre. ``clk_csr`` is made by ``lmf_clock_div``: a register toggles every ``clk`` cycle and enables an integrated clock gate (``u_clock_div/u_gate/u_icg``, ``ICGx1_ASAP7_75t_R``), whose output is ``clk_csr``. The gate's enable is also forced high while ``rst_n`` is low, so that the ``clk_csr`` registers see every reset edge, and its test enable is ``scan_en``, so that shift clocks every register. The SDC creates ``clk_csr`` as a generated clock on the gate's output with edges 1, 2 and 5 of ``clk``. ``csr_phase`` is a register on ``clk``.

Every SRAM clock pin has a clock gate of its own, ``lmf_clock_gate`` in the macro's wrapper, enabled only on the edges on which that port reads or writes:

====================== ======================= =================================================
Wrapper                Gate                    Clock runs on an edge with
====================== ======================= =================================================
``lmf_mem_rf32x46``    ``u_write_gate``        ``write_enable`` (write clock ``wclk``)
``lmf_mem_rf32x46``    ``u_read_gate``         ``read_enable`` (read clock ``rclk``)
``lmf_mem_rf128x64``   ``u_write_gate``        ``write_enable`` (``wclk``)
``lmf_mem_rf128x64``   ``u_read_gate``         ``read_enable`` (``rclk``)
``lmf_mem_sp256x128``  ``u_gate``              ``enable``, a read or a write (``clk``)
``lmf_mem_sp256x64``   ``u_gate``              ``enable`` (``clk``)
``lmf_mem_sp64x256``   ``u_gate``              ``enable`` (``clk``)
====================== ======================= =================================================

The macros' own enable pins stay connected, so a gate only removes edges on which its port does nothing, and the function does not change: a register file's read data and a single-port SRAM's output hold between their reads either way. The gates are needed because the placeholder SRAM views charge 1.345 pJ for each clock edge whatever the port does. With the 77 clock pins running on every edge, the SRAMs counted 352 mW of the block's 414 mW on the workload (run power-2): 290 mW of clock power, 5 mW of leakage and the 56 mW that the limits add as the specification's figures. The bank queues, idle on most edges, drew 245 mW of it in a band along the south edge, where the static drop peaked at 6.3%.

The wrapper instantiates ``ICGx1_ASAP7_75t_R``, and the layout sizes each SRAM gate to ``ICGx8DC_ASAP7_75t_L`` and places it outside the macro's pin edge, level with the clock pin. Into the 25 fF clock pin the smaller cells are slow at SS (about 190 ps for ICGx1 and 85 ps for ICGx2, with 130 to 380 ps of slew, beyond the SRAM view's 227 ps), while ICGx8DC takes about 32 ps with 45 ps of slew.

Each gate's enable is the access enable of its port, a decode of registers in the same cycle (a bank number against the queue's index, a pointer compare, a grant). The gate checks its enable against its own clock pin, which is one gate delay ahead of the macro's, so these paths have about 60 ps less than the macro's enable pin (the gate delay and its longer setup). A gate whose enable missed that check would get an enable computed a cycle ahead from registered state, a superset of the port's, with no constraint eased. None needs it: in run gate-5 the worst of the 77 gate enables keeps +82.1 ps at SS, a bank queue's write gate fed from the picker's full flags.

The gates' test enable is ``scan_en``, as for the register clock gates, so that the SRAM clocks run in shift. We chose this over holding the SRAM clocks off in shift for three reasons. In scan capture (``scan_en`` low) every gate then works as in function, so a capture cycle clocks an SRAM exactly when its enable says. The SRAM contents need not survive a scan test, because the bank queues, contexts, buckets and window are rewritten before they are read after the reset that follows a test. And the SRAM gates then need no test logic of their own: every clock gate of the block has its test pin on ``scan_en``, so the shift constraints treat them all alike. During shift every SRAM clock runs, which costs about 45 mW at 200 MHz (41 mW of clock power and the pin toggles of random accesses from the scan data). Like every other test pin, ``scan_en`` at the gates changes only while the clock is stopped, so no mode times its edges (the constraints, Scan enable).

Before reset the gate enables are unknown, so a four-state run clocks the SRAM models with X for the first edges. The models start at X anyway, and every enable is known from the units' reset edge on, so the first access after reset sees a clean clock. The equivalence check compares the netlist with the RTL with ``scan_en`` held at 0 and the gates in both, so it covers the gates' enables but not their placement on the tree.

The static IR drop counts each SRAM at its specification figure. The sign-off command adds that figure to the SRAM's own Liberty power on the workload, so there the gates cut the drop, while the project's own check counts the figure alone and sees no change from them. The drop is computed on the functional workload only, not in shift.

The CSR registers live on ``clk_csr`` and the event counters on ``clk``. Values cross between the two clocks as ordinary timed paths, because the two clocks come from one root and have a fixed phase: a ``clk_csr`` edge always coincides with a ``clk`` edge, so each crossing has one ``clk`` period. No synchronizer is used and none is needed.

``rst_n`` is synchronous. The divider and the CSRs' registers on ``clk_csr``, which sit at the north edge next to the ``rst_n`` pin, take it as it is, so that the divider's gate opens at the first reset edge. Every other unit takes it from a register of its own in the top, one edge later, and so do the CSRs' event counters, which run on ``clk`` and count events of those units, none of which signals one while it is in reset. With the 360 ps input budget, a reset tree straight from the pin to some 25,000 registers across the die missed the period by about 20 ps at placement; from ten registers, each unit's tree has a whole period. At 625 ps (Grades) the counters' clock gates, whose enables took ``rst_n`` as it was, missed as well, which is why the counters take it from a register. Datapath registers that are always written before they are read have no reset. ASAP7's scan flops have no reset pin, so every reset is synchronous.

The minimum reset is two ``clk`` edges. Each unit then resets at two edges, the divider and the CSRs' ``clk_csr`` registers at the two edges of ``rst_n`` and the rest, the event counters too, one edge later, which clears every register, since every pipeline and handshake resets in one edge. A handshake that completes at the first reset edge is discarded by the units' reset at the next one.

Pipeline
--------

An anchor's bucket read must leave within 11 cycles of the accepted beat that completes its window. Cycle 0 is the edge that accepts the beat, which the ingest port register captures. At ``LANES`` = 8:

===== ======================================================== ==================
Edge  Stage                                                    Unit
===== ======================================================== ==================
0     beat in the port register; the leaving beats of the      ``lmf_ingest``,
      three windows already wait in read-ahead registers       ``lmf_delay``
1     byte table lookups for entering and leaving bytes,       ``lmf_hash``
      terms registered
2     lane prefix XOR, hashes and anchor flags registered      ``lmf_hash``
3     first two anchors of the group selected                  ``lmf_hash``
4     line address and repeat window end registered            ``lmf_hash``
5     anchor pick (queue bypassed when empty), repeat test     ``lmf_admit``
6     context allocated, context and bank queue written,       ``lmf_admit``, ``lmf_batcher``
      occupancy incremented
7     bank picker grants (the single-cycle loop)               ``lmf_batcher``
8     read address captured by the chosen queue's register     ``lmf_batcher``
      file
9     register file data through the 8:1 and 4:1 selects       ``lmf_batcher``, ``lmf_axi``
      into the AR register, ``m_axi_arvalid`` high
10    AR handshake, with ``m_axi_arready`` high                ``lmf_axi``
===== ======================================================== ==================

That leaves one cycle of margin at 8 lanes. At 4 lanes the gearbox hashes the second half of a beat one edge later, so an anchor in that half leaves on edge 11 and no margin remains. The register file written on edge 6 is read from edge 8, so no bypass is needed. The path into the AR register on edge 9 is about 550 ps at SS: 240 ps of read, two select levels and the wire from the farthest cluster.

Hashing
-------

Each scale keeps a 61-bit cyclic-polynomial hash. A width that divides a window length (64 divides all three) would cancel equal bytes a width apart, so runs and data of a power-of-two period would hash to zero and every position would become an anchor. With 61 bits, the leaving byte's table word is rotated by the window length modulo 61 (3, 12 and 48), which is wiring only.

At ``LANES`` positions per cycle, lane j's hash is the previous cycle's last hash rotated by j + 1, XORed with a prefix of the lanes' terms rotated by their distance to lane j. Each term is T[entering byte] XOR rot(T[leaving byte], L mod 61). The byte table T is one 256 x 61-bit constant table, looked up for the entering byte once per lane and for the leaving byte once per lane and scale, so 4 x ``LANES`` lookups a cycle.

The delay lines give the leaving byte. For 64 bytes they are flops (eight beats); for 256, two 32 x 46 register files side by side (32 beats of 64 data bits, plus flags in the spare bits); for 1,024, the 128 x 64 register file (128 beats). A beat is written at the write pointer. Each register-file line is read up to two words ahead of its write pointer into a two-word buffer (the read-ahead registers of Pipeline), which already holds the beat written one lap before when that beat's word is overwritten, so no read meets the word being written. After reset the delay lines hold stale words, so each scale's fill counter zeroes the leaving term until the window has filled, from reset and from the first beat after ``s_axis_tlast``; the same counter keeps a position from being eligible until its whole window lies in the job.

An anchor whose check and index equal the last admitted anchor's of its scale, less than one window length after it, is dropped, because a run keeps the hash constant at any width. This keeps a run from sending one anchor a position to the same bucket.

Admission and bank queues
-------------------------

The hash stage registers at most two anchors a cycle (the first two in position and scale order) with their check, index, line address and bank. The anchor queue (8 entries) is bypassed when it is empty. Admission takes one anchor a cycle: on edge 5 it selects the anchor and tests it for a repeat, on edge 6 it allocates a context, writes the context word and the bank queue entry, and the batcher increments that bank's occupancy.

Word formats:

* A bank queue entry (46 bits) holds the 34-bit line address (bits 45 to 12), the 8-bit context number (bits 11 to 4), the 2-bit scale (bits 3 to 2) and 2 spare bits (0).
* A context word (64 bits) holds the anchor position's low 16 bits (bits 63 to 48), the check (bits 47 to 24) and the unmasked index (bits 23 to 0). The full position is rebuilt from the position counter as it stood when the bucket's first beat arrived, which the bucket buffer keeps with the slot. The interface has the memory return every bucket read before 65,536 bytes past its anchor have been accepted, so that count lies at most 65,536 bytes ahead of the anchor however long the bucket then waits, and the testbench's memory model asserts the limit. The scale and job tag of each context are kept in flops beside the free list.

The 32 bank queues are register files, one per bank, in four clusters of eight along the south edge. Occupancy counters (32 x 6 bits), the rotating priority pointer and the batch counter sit together at the south centre next to ``lmf_axi``, and only registered grants leave that cluster. A batch takes up to ``BATCH`` entries from one bank in consecutive cycles; priority then rotates to the bank after it. A grant pops its queue at once, so the picker only grants while it holds an AR credit. There are four credits, equal to the depth of the skid queue in front of AR, and one returns when an entry leaves on AR, so a verifier fetch or a low ``m_axi_arready`` never loses a granted read. The read pointers sit beside their register files and advance on the registered grant.

Ranking
-------

A returned bucket (two beats, one per bucket buffer memory, at a slot taken when its first beat arrives) is filtered against its context: each entry with a non-zero position, an equal check and an offset in range is a candidate, and the two newest go to the pool. The updated bucket (the new entry in front, the oldest out) is written back. A bucket that finds all 64 slots taken is dropped and counted in ``SLOT_FULL``, and its context is still read for the job count. Kept and dropped contexts have places of their own after the read: up to three kept ones in the three context stages, where the last waits for the write-back register, and up to four dropped ones in a queue that feeds the filter in any cycle without a write-back. A drop therefore never waits for the write channel, and ``m_axi_rready`` does not depend on it. The pool holds 16 candidates of all scales, scored by the scale's window length less the bit length of the offset. That score ranks across scales: a 1,024-byte candidate far back still beats a 64-byte one close by.

Verification
------------

There are ``LANES`` engines. A free engine takes the best candidate of the oldest open job. It first checks the live-match table (each engine's start, offset and current end, and the last four emitted matches) and drops a candidate whose start lies inside one of them at the same offset, so that a long repeat costs one verification per 4 KiB instead of one per anchor. It then fetches the first two beats of the candidate from the history ring. Once they agree, it streams the rest of the candidate up to 4 KiB, split at 4 KB boundaries and at the ring's end, with up to 8 bursts of 8 beats in flight to cover a 140-cycle round trip, and it requests no fetch after it has compared the beat that holds the first mismatch, though requests made before that still go out. An engine's ID stays busy until all its reads have returned, and then the engine is free.

Each returned beat is compared with the local window. The window is four 256 x 128 SRAMs, 16 bytes a word, interleaved so that byte position b lies in SRAM (b / 16) mod 4 at word (b / 64) mod 256. Any 32 contiguous bytes then lie in at most three words of three different SRAMs, so one read cycle gives a beat's worth of comparison. The stream writes a whole 64-byte row into all four SRAMs every 8 cycles at 8 lanes; a compare read waits while a row is written. A 4 KiB match takes about 128 + 2 x 140 cycles, well inside the window's 2,048 cycles at 8 lanes.

An engine never compares past the newest byte written to the window and waits for it instead. It ends a match at the end of the job (the job-end position is broadcast when the last beat is accepted), at 4,096 bytes, at the first unequal byte, at a byte the window has overwritten (checked against the write position when the window is read), or at a ring byte that the history writer may have overwritten (checked when the beat returns).

Jobs and match output
---------------------

Each job gets one of 16 job tags when its first beat is accepted. ``lmf_match_out`` keeps, for each tag, the count of work in flight: contexts, pool candidates and engine candidates of that job. A job ends when admission has passed its last beat and its count is zero; the job-end word then enters the match output queue and the tag is freed. Engines only take candidates of the oldest open job, so every match of a job enters the queue before that job's end word, and no match of the next job can overtake it. The output queue keeps one entry for the end word of each open job, so those words are never dropped. Ingest lowers ``s_axis_tready`` while all 16 tags are in use.

Units
-----

One module per file, in ``rtl/``. Memories sit behind wrappers, and every clock gate that the RTL instantiates (the divider's and the SRAMs') behind ``lmf_clock_gate``.

=================== ============== =====================================================
Module              Instance       Job
=================== ============== =====================================================
``lmf``             top            Ports, unit instances and wiring; scan ports
``lmf_pkg``                        Sizes, word formats, CSR map, byte table function
``lmf_ingest``      u_ingest       Stream skid buffer, gearbox, position counter, job tags, window write bus
``lmf_delay``       u_delay        Leaving bytes of the three windows
``lmf_hash``        u_hash         Byte table lookups, prefix XOR, anchor flags, fill counters
``lmf_admit``       u_admit        Anchor queue, repeat test, contexts, bank queue writes
``lmf_batcher``     u_batcher      Bank queues, occupancy, bank picker, credits, AR skid queue
``lmf_axi``         u_axi          AR arbitration, R steering, AW and W, B accounting
``lmf_rank``        u_rank         Bucket buffer, filter, score, pool, bucket update
``lmf_verify``      u_verify       Engines, live-match table, local window, compare
``lmf_match_out``   u_match_out    Job counts, job-end words, match output queue
``lmf_csr``         u_csr          AXI4-Lite slave, configuration, counters
``lmf_clock_div``   u_clock_div    ``clk_csr`` gate and ``csr_phase``
=================== ============== =====================================================

Memories:

======================= ===== ===================== ========================================
Macro                   Count Wrapper               Use
======================= ===== ===================== ========================================
fakeregfile_32x46       32    ``lmf_mem_rf32x46``   Bank queues, in ``u_batcher``
fakeregfile_32x46       2     ``lmf_mem_rf32x46``   256-byte delay line, in ``u_delay``
fakeregfile_128x64      1     ``lmf_mem_rf128x64``  1,024-byte delay line, in ``u_delay``
fakeram_256x128         4     ``lmf_mem_sp256x128`` Local window, in ``u_verify``
fakeram_256x64          1     ``lmf_mem_sp256x64``  Contexts, in ``u_admit``
fakeram7_64x256         2     ``lmf_mem_sp64x256``  Returned buckets, in ``u_rank``
======================= ===== ===================== ========================================

The register files' write masks are tied high, because a whole word is always written. This leaves 3,206 driven SRAM inputs. Each macro has a simulation model of the project's own in ``tb/models``, since the platform's register-file models OR each write into the old word and some have the wrong ports or none. The models start at X. A single-port SRAM's output holds between reads and is unknown after a write; a register file read of the word being written returns the old word.

Unit connections
----------------

Signals between the units, all from registers unless marked as combinational.

================================== ========== ========== ==================================================
Signal                             From       To         Meaning
================================== ========== ========== ==================================================
``window_valid``, ``_data[63:0]``, ingest     verify     Accepted beat and its first position, one cycle
``_position[39:0]``                                      after acceptance, registered again on its way east
``newest_position[39:0]``          ingest     rank,      Position after the newest accepted byte
                                              verify
``job_end_valid``, ``_tag``,       ingest     verify     A beat with ``s_axis_tlast`` was accepted; position
``_position``                                            after its last byte
``job_open_valid``, ``_tag``       ingest     match_out  First beat of a job accepted, tag in use
``job_tag_free``                   match_out  ingest     Fewer than 16 jobs open
``job_closed_valid``, ``_tag``     admit      match_out  Every anchor of the job has been admitted or dropped
``ctx_alloc_valid``, ``_job``      admit      match_out  A context of that job was allocated
``bankq_write_valid``, ``_bank``,  admit      batcher    Combinational from admission's edge-5 registers;
``_entry[45:0]``                                         written into the register file on edge 6
``bankq_full[31:0]``               batcher    admit      The bank queue cannot take another entry
``bucket_req_*``                   batcher    axi        Bucket read for AR (address, context); combinational, since the selects bypass an empty skid queue
``bucket_req_ready``               axi        batcher    Combinational from ``m_axi_arready`` and the waiting fetch
``ar_credit_return``               axi        batcher    A bucket read left on AR
``fetch_req_valid``, ``_ready``,   verify     axi        Verifier fetch; ``_ready`` is combinational
``_addr``, ``_len``, ``_engine``
``bucket_beat_*``                  axi        rank       R beat of a bucket read, with context and last
``fetch_beat_*``                   axi        verify     R beat of a fetch, with engine and last
``bucket_ready``, ``fetch_ready``  rank,      axi        Sink can take beats; each sink takes up to two
                                   verify                beats after it lowers ready
``ctx_read_*``, ``ctx_free_*``     rank       admit      Context read by number (taken when admission does
                                                         not write) and context release
``wb_req_valid``, ``_ready``,      rank       axi        Bucket write-back, 64 bytes
``_addr``, ``_data[511:0]``
``cand_*``, ``cand_take``          rank       verify     Best candidate of the oldest open job; taken by verify
``oldest_job``                     match_out  verify     Tag of the oldest open job
``rank_done_*``,                   rank,      match_out  Changes to a job's count of work in flight
``verify_done_*``                  verify
``result_valid``, ``_ready``,      verify     match_out  Finished match
``_word``
``config_*``                       csr        units      Enable, bases, masks, shift, batch size
``count_event[n]``                 units      csr        Increment of counter n this cycle
================================== ========== ========== ==================================================

Floorplan
---------

The outline is a 2:1 rectangle with its long side south, against the memory controller. Its core area is the cell area plus the macro area (13,186 um2) over 0.62, computed at the first full synthesis and frozen at RTL freeze. The data flow runs west to east across the north two thirds, and memory traffic drops into the south band.

* West: ingest, the delay-line register files and the hash lanes, next to the stream pins.
* Every macro has all its signal pins on one long edge, on M4, so it can only be placed R0, MY, MX or R180, with its pins facing east or west. Macros stand in mirrored pairs facing each other across a pin channel.
* South band: the 32 bank queue register files in four clusters of eight along the south edge, two each side of the picker and AXI block at the centre. A cluster is two tiers of two facing pairs, about 28 um x 38 um, so the four take about 115 um of the edge. The context SRAM and both bucket buffers sit just north of the AXI block.
* Centre: admission and ranking, between the hash lanes and the verifiers.
* East: the four local window SRAMs as two facing pairs in the north-east, with the engines in and beside their pin channels, and the match queue at the east pins. Window writes travel from the west over a registered bus.
* North centre: CSRs, ``lmf_clock_div`` and ``csr_phase``, with the scan ports.

The RTL was frozen at commit a9993bb, and the outline with it. At that commit synthesis gives 15,876 um2 of cells, so 62% starting utilization gives a core of 306.18 um x 153.09 um and, with a 1.08 um margin, a die of 308.34 um x 155.25 um (47,870 um2). The floorplan of run route-2 measured these figures, and the flow now takes the core as fixed. The SRAM clock gates reopened the RTL at commit b8a0a1e, for power. They add 77 gates (54 um2 at ICGx8DC), synthesis then gives 15,870 um2, and the outline stays. The bucket buffer's slot positions (Ranking) reopened it at commit a34f5bd. They add 64 x 40 flops, synthesis gives 16,807 um2, and the outline stays, so the starting utilization in the frozen core is 64.0%. The floorplan check therefore holds the core to the outline that 62% gives for the freeze's 15,876 um2 and reports the present netlist's figure beside it.

Pins: the memory port and ``clk`` south, the stream west, the match port east, and the AXI4-Lite port, ``csr_phase``, ``rst_n`` and the scan ports north. Signals route on M1 to M7, and a third of the M7 tracks, in stripes spread evenly over the block, are kept free for the ASIC's buses and shown in the LEF. M8 and M9 carry only power.

Power grid
----------

The grid runs from the M1 and M2 rails through M5 straps every 2.7 um and M6 straps every 5.4 um to M7 straps in the free tracks between the reserved stripes, and up to M8 and M9. M8 and M9 carry only supply, so their straps are 2 um wide, the layers' maximum, with a VDD and VSS pair every 6.144 um (half an M7 period). The M9 straps are the block's supply pins. Each macro's M4 supply bars are joined by the M5 straps that cross it.

The chip feeds the block from a bump array above it. We take a bump of each rail every 49.152 um along the die and every 50 um up it, with the VSS bumps offset from the VDD bumps by half of each pitch, so that every point of the block lies within 35 um of a bump of each rail. A bump's 16 um pad lands on the two or three M9 straps of its rail below it, so the drop is computed with feed points 4 um apart along each of those straps under the pad. ``scripts/bump_sources.py`` writes these points for the frozen outline.

The drop was first computed on a grid with M5 straps every 5.4 um and 1.6 um M8 and M9 straps every 24.576 um. With the specification's SRAM power it reached 3.8% on VDD and 5.7% on VSS: 1.4% in the M8 and M9 mesh everywhere, and the rest in row segments beside macros, whose cells were up to 4 um of M1 and M2 rail away from an M5 strap. The present grid removes both.

Budgets
-------

* Timing: 714 ps at SS, 0.63 V, 100 C, with 20 ps setup uncertainty and 5% derates; hold at FF and SS with 8 ps. SRAM clock-to-output is 218 ps (240 ps with the SRAM views' own 10% derate), so an SRAM read feeds at most a register or one mux level.
* Hold: 3,206 SRAM data, address and enable pins need about 50 ps each at FF. Two delay cells a pin come to about 3 to 5% of cell area, within the 7% limit, helped by keeping the SRAM clocks early within the 60 ps skew target.
* SLVT: at most 32% of cells, 11% in ``lmf`` (Threshold voltage). Synthesis maps to LVT and RVT, and repair may use SLVT.
* Skew 60 ps across flops and SRAM clock pins; insertion 380 ps on ``clk`` and 450 ps on ``clk_csr``. Each SRAM clock gate is placed beside its macro's clock pin, taken off the tree builder's tree and hung on the register tree, so that the macro pin behind it lies 5 ps ahead of the registers' mean arrival.
* Static IR drop 2% per rail, with 1 mW per 32 x 46 register file, 2 mW per 128 x 64 or 256 x 64, and 3 mW per 256 x 128 or 64 x 256 memory.

Grades
------

The block has two speed grades, built from one commit, one RTL and one synthesized netlist. ``lmf``, the DDR5-5600 grade, runs ``clk`` at 714 ps, the half-rate clock of a DDR5-5600 controller; ``lmf_6400``, the DDR5-6400 grade, runs it at 625 ps, since the card's next controller drives its channel at DDR5-6400, and 256 bits a cycle again match that channel's peak (51.2 GB/s). Both are the same design: ``LANES`` = 4, the same ports, clocks (``clk``, ``clk_csr`` = ``clk`` / 2), modes (``func``, ``shift``), 42 macros, outline, pin sides, bump plan, M7 reservation and supply-only M8 and M9, so either takes the same place in the chip. Each grade has its own limits, sign-off configuration, layout, build folder and hand-off views.

The chip's wires and partners stand where they did, so the partners keep the same input and output delays in picoseconds, and the grade leaves the block less time at its ports:

============================== ====================== ======================
Figure                         ``lmf`` (DDR5-5600)    ``lmf_6400`` (DDR5-6400)
============================== ====================== ======================
``clk``, ``clk_csr`` in func   714, 1,428 ps          625, 1,250 ps
Memory port delay              285 ps                 285 ps
Stream port delay              360 ps                 360 ps
Match port delay               320 ps                 320 ps
CSR port delay (``clk_csr``)   785 ps                 785 ps
Other ports (reset, phase,     360 ps                 360 ps
scan)
Time left in the block         429, 354, 394, 643,    340, 265, 305, 465,
(memory, stream, match, CSR,   354 ps                 265 ps
other)
SRAM power counted in the drop 1, 2, 3 mW             1.15, 2.29, 3.43 mW
============================== ====================== ======================

An SRAM's power follows its access rate, so the grade counts the figures of Budgets times 1.6/1.4, rounded up. Everything else stays as specified for both grades: shift at 200 MHz with 2 ns at every port, uncertainty 20 ps for setup and 8 ps for hold, 5% derates, skew 60 ps, insertion 380 ps on ``clk`` and 450 ps on ``clk_csr``, hold buffers under 7% of cell area, SLVT at most 32% of cells in ``lmf_6400`` and 11% in ``lmf`` (Threshold voltage), static drop 2% per rail, one byte per lane per cycle and an anchor latency of at most 11 cycles. An SRAM read keeps 240 ps of derated clock-to-output out of the 605 ps that a register path has at 625 ps.

The constraints take each grade's period and port delays from one file, the grade file, which every mode's constraints read; ``LMF_GRADE`` names the grade (the constraints, Grades). The grade closes 625 ps in placement, sizing, threshold voltage and the place of the divider gate's clock, not in synthesis: the sign-off command fits about 110,000 synthesized cells on one machine and ``LANES`` is at the bottom of its range.

The grade's layout differs from ``lmf``'s in five settings, each from a reading of its paths or its drop (runs, DDR5-6400 grade):

* The clock gate whose enable ``rst_n`` reaches through logic, the divider's since the event counters take the reset from a register, is an SLVT cell, and it stands with the divider's registers and the units' reset registers in a region of 24 x 8 um beside the ``rst_n`` pin.
* The divider gate captures ``rst_n`` at its own clock pin, which the balanced tree feeds about 190 ps ahead of the registers' mean. After the tree one buffer ahead of that pin delays it by 38 ps at SS, and ``clk_csr`` moves with it: its registers lie about 33 ps after ``clk``'s mean at SS, within its 450 ps insertion target.
* Each scan chain runs down the half of its band away from the scan ports and up the half towards them, so that both its ends stand at the band's north edge; ``scan_in`` and ``scan_out`` are timed in ``func`` against the 360 ps budget too.
* The delay lines' macro grid takes M5 straps every 0.6 um and M6 every 0.9 um (0.9 and 1.8 um in ``lmf``), since they draw 14% more at 625 ps.
* The hold ECO buffers no input by the list that ``lmf``'s wires gave.

Spare cells
-----------

Both grades carry spare cells for a logic fix made in metal alone. 28 clusters stand on a 7 x 4 grid over the core, 43.7 um apart across and 38.3 um up, so a point of the core lies at most 29 um from the nearest grid point, and a cluster may spread over 11 um before any point lies more than 40 um from one of its cells. A cluster holds 26 RVT cells at the smallest useful drive: four SDFHx1 scan flops (the design's own flop), three NAND2, three NOR2, three AOI22, two OAI22, two XOR2, four inverters, three buffers, one TIEHI and one TIELO. The kit has no multiplexer, so AOI22 with two inverters stands in for one. The 728 spares take 83.7 um2, about 0.4% of the cell area.

Every spare is named with the prefix ``spare_``. Its inputs, the flops' clock, scan enable and scan input among them, are tied to its cluster's TIELO, and its outputs are open. Spares go in after the hold ECO, on the routed layout, in sites that hold fill alone, with every other cell where it stands, and only their tie nets are routed. Neither grade is laid out again for them: ``lmf_6400`` closes 625 ps on one exact layout. Scan stitching, the tree's preparation, and the clock, scan, floorplan, hold-buffer and SLVT checks skip the prefix and count spares apart; in the flow scan stitching and the tree come before the spares, so they find none. Spares count in the utilization but not in the hold-buffer or SLVT shares.

Threshold voltage
-----------------

``lmf`` uses SLVT for at most 11% of its standard cells, spares aside, as release 1.4 did at the same period (10.9%), and its hold buffers and delay cells, which exist to be slow, are RVT. Its flow leaves out the finish of setup repair after the clock tree, which priced a near miss so high that it swapped 30,782 cells to a faster threshold for 1.4 ps in release 1.5, and a hook after global routing takes any hold buffer that repair sized into LVT or SLVT back to RVT (runs, spare cells and threshold voltage). ``lmf_6400`` keeps its repair settings, its layout and its SLVT share (24.4%): its closure rests on the repair's threshold swaps, and the limit of 32% stands for it.

Power at every corner
---------------------

Power is read on the workload at the signed-off period. The sign-off configurations read it at TT, 25 C, where the drop check is judged, since the drop limit at SS would be 2% of 0.63 V against more current. SS (0.63 V, 100 C) and FF (0.77 V, 0 C) are read by configurations of their own that change only the power corner. The kit has no fast and hot corner: FF is at 0 C, where cells leak least, and SS at 100 C, where they leak most. The chip's worst case is therefore stated as an estimate, FF's dynamic power plus SS's leakage. The SRAM views are typical only, so the SRAM share is the TT figure at every corner and is marked as an estimate. One INVx1's leakage, output low, sets the scale:

====================== ====== ====== ======
Corner, nW             RVT    LVT    SLVT
====================== ====== ====== ======
SS, 0.63 V, 100 C      0.96   6.16   38.8
TT, 0.70 V, 25 C       0.049  0.49   5.06
FF, 0.77 V, 0 C        0.019  0.22   2.83
====================== ====== ====== ======

At TT the 42 placeholder SRAM views leak 128.9 uW each (5.41 mW) and the standard cells about 0.4 mW, so the leakage that threshold voltage moves is of the order of 1 to 2 mW at SS. A post-route stage that swaps threshold voltage by slack is not taken; the LVT and SLVT cells by their worst setup slack at SS are recorded for that decision.

Port hold budgets
-----------------

The port budgets count from the mean clock arrival at the block's registers, and the chip balances each partner register to it (integration notes, Clocks and partners). Below the engine's ``clk`` pin the partner's tree and the block's are separate, and the chip derates each by 5% early and late, as the block's constraints do. A partner therefore clocks at E early and L late, the early and late arrival at the block's reference register, the register nearest the mean that the constraints name. The hold budget of each port group follows from the four checks across the port:

* Output setup. The partner captures on its early latency E, and the block times the output against the reference register's early arrival. They agree.
* Output hold. The partner captures on its late latency L and shares no clock path with the launching register. The block times the check against the reference register's late arrival, less the credit for the clock path that the launching register shares with the reference register (clock reconvergence pessimism removal). That credit reaches L - E where both registers hang on one leaf, so the block's check can count from as early as E, and is too kind by up to L - E. Every output therefore takes ``-min`` = -(L - E).
* Input setup. The partner launches on L, and the block counts the input from the reference register's late arrival. They agree.
* Input hold. The partner launches on E, and the block counts the input from the reference register's early arrival and captures on the capturing register's late arrival, with no credit for shared clock path: the timer gives an input delay's reference pin none (the worst hold path at SS in run slack-3, ``m_axi_rdata[248]``, shows 0.0 ps of it). They agree, and the partner's own clock-to-output, which the budget of 0 leaves out, comes on top: the chip-context timing reads every input's hold at least 61.6, 28.2 and 40.1 ps better than the block alone at SS, FF and TT (run chip-3). The inputs keep ``-min`` 0.

A partner's own hold time belongs to the chip's share of the budget, as its setup time does; the chip-context check charges it to the block all the same, since its partners sit at the ports.

L - E, ps, at the block's reference register in ``func``, each corner timed alone (run chip-4, the layout of release 1.2):

====== ================ ================
Corner ``clk``          ``clk_csr``
====== ================ ================
SS     45.7             47.4
FF     24.8             25.4
TT     30.8             33.3
====== ================ ================

In ``shift`` every partner runs on ``clk``, and the outputs take the figure of ``clk``: 43.0, 24.4 and 35.0 ps at SS, FF and TT.

The constraints measure L - E in the session that reads them (``lmf_partner_spread``), so each corner that is timed alone gets its own figure: the sign-off command's sessions, the timing views and the project's checks. A single figure, SS's, at every corner would ask the memory port's write data for 22 ps of hold at FF that no partner needs. The flow's repair holds the slow and fast corners in one session, where one output delay serves both. The constraints take the smallest figure of a session's corners, so FF's stands at both corners there, and the hold ECO on the routed database, which judges each corner with its own figure, brings SS's outputs to SS's own figure. In run hold-1, which made that choice, the repair placed 6,013 hold buffers after the clock tree and 2,184 at global routing, against 6,652 and 2,301 with SS's figure at both corners, and the hold ECO then took 5 ends at SS and 235 at FF. Hold buffers fell from 4.93% to 4.67% of cell area.
