Design review
=============

The plan was reviewed twice before design work, by reading it against the requirements and working concrete cases through it. Each row below is a fault that was shown with a failing case, and the fix that the specification now carries. The last column names the bench run (``+test=NAME``) or flow run that covers it.

First review
------------

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
DR-1  high     A 64-bit hash rotated per byte cancels equal bytes 64 apart, 61-bit hash, leaving byte rotated by L mod 61; repeat test on    ``periodic``
               so runs and 2- to 128-byte periods hash to zero and every    check and index of the last admitted anchor within L
               position becomes an anchor
DR-2  high     Two beats per round trip advance 64 bytes per 140 cycles     Streaming fetch up to 4 KiB with 8 bursts in flight, stop at     ``repeat``
               while the window drains 8 bytes a cycle, so extension stops  the first mismatch, never past the newest byte
               near 900 bytes
DR-3  high     About 20 anchors of one long repeat reach the engines        Live-match table of engine and recent matches                    ``repeat``, ``workload``
               before the first 4 KiB match is out
DR-4  medium   Ranking only inside one bucket never ranks across scales     One pool for all scales, scored by L less the offset's bit       ``scales``
                                                                            length
DR-5  high     North-facing queues need 537 um of a 300 um edge             Mirrored facing pairs, four clusters of two tiers of two pairs   floorplan check in CI;
                                                                                                                                             placed picture
DR-6  medium   The divider's gate is closed in reset, so ``clk_csr``        Gate held open while ``rst_n`` is low; reset length in both      ``csr``, ``resets``;
               registers never reset                                        clocks' edges; first ``clk_csr`` period after release whole      four-state run
DR-7  high     Stale delay-line words after reset corrupt every later hash  Fill counters per scale from reset and after ``s_axis_tlast``;    ``reset_same``;
                                                                            own macro models starting at X                                   four-state run
DR-8  high     A grant pops its queue, so a fetch winning AR or a low       Four-entry skid queue before AR and credits in the picker loop   ``stalls``
               ``arready`` loses the read and its context
DR-9  high     ``rst_n`` in mid-burst leaves partners mid-transfer          ``rst_n`` is every interface's ARESETn; no transfer at a reset   ``resets``
                                                                            edge; partners reset with it
DR-10 high     Outputs launched at 380 ps of insertion miss 320 and 360 ps  Port budgets from the mean clock arrival at the registers         early sign-off run in CI
               budgets against the clock port
DR-11 medium   Admission on one edge is about 720 ps                        Admission split over edges 5 and 6, queue bypass, 9 edges at 8   ``latency``
                                                                            lanes
===== ======== ============================================================ ================================================================ ==========================

Second review
-------------

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
R2-1  high     A match that reaches the end of a job waits for bytes that   The job-end position is broadcast when the last beat is          ``jobs``
               never come, holding the job-end word, or runs into the next  accepted, and an engine ends its match there
               job
R2-2  high     History not yet written to DRAM reads as old data that can   The interface makes the history writer complete each byte's      ``history``
               agree by chance, giving a false long match                   write before its beat is offered; the bench asserts it
R2-3  high     A ring slot near the history limit is rewritten before the   Offsets limited to the ring size less the writer's 4 KiB lead;   ``history``
               fetch reads it, and periodic data makes the wrong bytes      each returned beat checked against the newest position plus the
               agree                                                        lead
R2-4  high     A candidate that waited in the pool starts near the window's Candidates 15 KiB or more behind are dropped; every window read   ``history``
               horizon and is compared against overwritten window bytes     is checked against the write position
R2-5  high     With the match sink stalled, job-end words of many short     Sixteen job tags, one queue entry kept for each open job's end   ``jobs``
               jobs overflow any finite queue and are lost                  word, and ``s_axis_tready`` low while all tags are in use
===== ======== ============================================================ ================================================================ ==========================
