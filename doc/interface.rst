Vanilla-LMF interface
=====================

Vanilla-LMF takes one DDR5 channel's input stream, eight bytes a beat, and emits long-range matches against earlier data in that stream. It hashes every byte at three window lengths, looks anchors up in bucket tables in DRAM over its memory port, updates those buckets, and verifies each candidate byte by byte before it is emitted. This document gives what is seen at the ports and registers, in enough detail to build a testbench from. The design and its budgets are in the specification.

Byte positions count every byte accepted on the stream since reset, starting at 0, across jobs. A position is 40 bits wide and does not wrap in any real use.

Clocks and reset
----------------

========== ============ =========================================================
Port       Direction    Description
========== ============ =========================================================
clk        in           Core clock, 714 ps. Every port but ``s_axil_*`` is timed on it.
rst_n      in           Synchronous reset, active low, for both clocks.
csr_phase  out          High in the ``clk`` cycle that ends on a ``clk_csr`` rising edge.
scan_en    in           Scan shift enable. Held low in functional use.
scan_in    in [15:0]    Scan chain inputs. Unused in functional use.
scan_out   out [15:0]   Scan chain outputs. Their value in functional use has no meaning.
========== ============ =========================================================

``clk_csr`` is ``clk`` divided by two inside the block. The AXI4-Lite port is timed on it, and the top must clock its CSR master from a clock of the same phase. ``csr_phase`` gives that phase at the boundary. After reset, ``clk_csr`` rises on the second ``clk`` edge after the last edge at which ``rst_n`` was sampled low, and on every second ``clk`` edge after that. ``csr_phase`` is high in exactly the ``clk`` cycles that end on those edges. While ``rst_n`` is low, ``clk_csr`` rises on every ``clk`` edge and ``csr_phase`` is low.

``rst_n`` is sampled at ``clk`` rising edges. It is also the ARESETn of all four interfaces: the top resets the memory controller's port, the stream source, the match sink and the CSR master with it.

* The minimum reset is two consecutive ``clk`` edges at which ``rst_n`` is sampled low. These are also two ``clk_csr`` edges, because the divider passes every ``clk`` edge during reset.
* The divider and the CSRs reset at each edge at which ``rst_n`` is sampled low. Every other unit takes the reset one ``clk`` edge later, from a register of its own, so it resets at the edge after each such edge. Two edges of ``rst_n`` therefore reset every register of the block at two edges, and clear every pipeline, queue and handshake in either clock. The last of those edges is the first edge after ``rst_n`` rises.
* At an edge where ``rst_n`` is sampled low, no transfer takes place on any port, whatever the valid and ready signals show. Partners must treat such a handshake as no transfer. The block may still take in a beat or a response at the first such edge, but the reset at the next edge discards it, so nothing of it is seen after reset.
* Ready and valid outputs are low from the second edge at which ``rst_n`` is sampled low (the first for the CSR port) until the reset of their unit ends, one edge after ``rst_n`` rises. They may show their earlier value until then.
* A reset in the middle of a burst abandons the burst on both sides. After reset, no read data, write response or stream beat from before the reset is expected or accepted.
* After reset, every CSR holds its reset value and ``CTRL.enable`` is 0, so ``s_axis_tready`` stays low until software sets it. The CSR port accepts an access in the first ``clk_csr`` cycle after reset.
* The block holds no state across a reset: the same input after reset gives the same anchors, bucket reads and matches as it did after the previous reset, given the same DRAM contents and memory timing.

Port timing is budgeted from the mean clock arrival at the block's registers, not from the ``clk`` port. The top must balance its partner registers to the block's insertion delay (380 ps on ``clk``, 450 ps on ``clk_csr``), which the hand-off report gives for every register group and SRAM clock pin.

=================== ============ ===================================
Ports               Clock        Input and output delay budget
=================== ============ ===================================
``m_axi_*``         clk          285 ps of 714 ps
``s_axis_*``        clk          360 ps of 714 ps
``match_*``         clk          320 ps of 714 ps
``s_axil_*``        clk_csr      785 ps of 1,428 ps
others              clk          360 ps of 714 ps
=================== ============ ===================================

Every input is captured by a register and every output comes from a register.

Stream in
---------

=============== ===== ====== =============================================
Port            Dir   Width  Description
=============== ===== ====== =============================================
s_axis_tvalid   in    1      Beat valid
s_axis_tready   out   1      Beat accepted when both are high at an edge
s_axis_tdata    in    64     Eight bytes, byte k in bits 8k+7 to 8k
s_axis_tlast    in    1      Last beat of a job
=============== ===== ====== =============================================

Every beat carries eight bytes; there is no TKEEP, and the source pads a job to whole beats. Byte k of a beat comes before byte k+1 in position order. A job is the run of beats up to and including one with ``s_axis_tlast`` high.

``s_axis_tready`` is low during reset and while ``CTRL.enable`` is 0. With ``CTRL.enable`` set it is high at one beat per cycle at ``LANES`` = 8 (one beat every second cycle at ``LANES`` = 4), whatever happens downstream, with these exceptions. Before a beat that would open a job, it is low while 16 jobs are open, or while the match output queue (32 words) could not take the job-end word of one more job. The 32 do not count the word on ``match_data``, so up to 33 words wait while the sink is stalled. A job is open from its first accepted beat until its job-end word has entered the match output queue. The queue always keeps room for the job-end word of every open job, so job-end words are never lost, whatever the match sink does. A long stall of the match sink therefore stops the stream only between jobs, and never within one long job. A beat that opens a job is accepted at most once in four cycles, so jobs of fewer than two beats at ``LANES`` = 4 (four at 8) are taken below the full rate.

Clearing ``CTRL.enable`` lowers ``s_axis_tready`` within two cycles. Work already accepted goes on to completion.

History writer
--------------

The block reads earlier input from a history ring in DRAM, but another agent on the card writes it. The ring starts at ``HIST_BASE``, holds ``HIST_MASK`` + 1 bytes (a power of two, at least 64 KiB), and byte position p lies at ``HIST_BASE + (p & HIST_MASK)``.

* Each byte must be written to the ring, and its write complete and readable on the memory port, before the stream beat that carries it is offered on ``s_axis``.
* The writer may run ahead of the stream by at most ``HIST_LEAD`` = 4,096 bytes. Ring slots up to 4,096 bytes beyond the newest accepted byte may therefore already hold new data.

The block never reads a ring byte whose position is at or after the newest accepted position (the position after the newest accepted byte), and it discards data for a candidate byte q once the newest accepted position plus 4,096 has reached q + ``HIST_MASK`` + 1, because the writer may then have overwritten it.

Memory port
-----------

An AXI4 master with 40-bit addresses, 256-bit data and 10-bit IDs. Every read and write is an INCR burst of 32-byte beats (``arsize`` = ``awsize`` = 5) that does not cross a 4 KB boundary. ``wstrb`` is all ones. There is no ``*lock``, ``*cache``, ``*prot``, ``*qos`` or ``*user``; the top ties them as its controller requires.

============== ===== ====== =========================================
Port           Dir   Width  Description
============== ===== ====== =========================================
m_axi_arvalid  out   1
m_axi_arready  in    1
m_axi_araddr   out   40     Byte address, 32-byte aligned
m_axi_arid     out   10     Kind in bits 9 to 8, then context or engine
m_axi_arlen    out   8      Beats less one
m_axi_arsize   out   3      Always 5
m_axi_arburst  out   2      Always 1 (INCR)
m_axi_rvalid   in    1
m_axi_rready   out   1
m_axi_rdata    in    256
m_axi_rid      in    10
m_axi_rresp    in    2      A non-zero response is counted and the data used as it is
m_axi_rlast    in    1
m_axi_awvalid  out   1
m_axi_awready  in    1
m_axi_awaddr   out   40     Byte address, 64-byte aligned
m_axi_awid     out   10     Always 0
m_axi_awlen    out   8      Always 1
m_axi_awsize   out   3      Always 5
m_axi_awburst  out   2      Always 1
m_axi_wvalid   out   1
m_axi_wready   in    1
m_axi_wdata    out   256
m_axi_wstrb    out   32     All ones
m_axi_wlast    out   1
m_axi_bvalid   in    1
m_axi_bready   out   1      High whenever the block is out of reset
m_axi_bid      in    10     Not used, because every write has ID 0
m_axi_bresp    in    2      A non-zero response is counted
============== ===== ====== =========================================

The controller returns the beats of one read burst contiguously: once the first beat of a burst has been given, its other beats follow before any beat of another burst, though ``m_axi_rvalid`` may drop between them. Bursts of different IDs may return in any order; bursts of one ID return in the order they were issued. The block relies on both rules. The memory must return the last beat of every bucket read before 65,536 bytes past its anchor's position have been accepted. AXI4 lets write data come before its address, but here the W beats of a burst are offered only after its address has been accepted.

Read kinds, by ``m_axi_arid[9:8]``:

* 0, a bucket read: ``arid[7:0]`` is the context number, ``arlen`` is 1 (one 64-byte bucket) and ``araddr`` is the bucket's line address.
* 1, a verifier fetch: ``arid[2:0]`` is the engine number and ``arid[7:3]`` is 0. ``araddr`` lies in the history ring, ``arlen`` is at most 7, and the burst never crosses the ring's end or a 4 KB boundary.

A bucket is 64 bytes, two beats, holding eight entries of 64 bits. Entry e lies in bits 64(e mod 4) + 63 to 64(e mod 4) of beat e / 4. An entry holds a 40-bit position in its low bits and a 24-bit check above it. Position 0 marks an empty entry; software zeroes the tables before use. Entry 0 is the newest.

Every bucket read is followed by exactly one write of the same bucket (``awlen`` = 1, same address), unless the bucket data could not be kept (counted as ``SLOT_FULL``). The written bucket holds the new anchor's entry in entry 0 and the read entries 0 to 6 in entries 1 to 7. The write is issued after the read has returned, and writes leave in the order their reads returned. A read of a bucket that overtakes the write of an earlier update of the same bucket sees the old bucket. That is allowed: it only loses a hint, because every match is compared byte by byte before it is emitted.

Anchors and bucket reads
------------------------

Each scale s has a window length L and a number of anchor bits k:

===== ====== ============= ===================
scale L      anchor bits k leaving-byte rotation
===== ====== ============= ===================
0     64     8             3
1     256    10            12
2     1,024  12            48
===== ====== ============= ===================

The byte table T maps a byte value b to 61 bits. With 64-bit arithmetic modulo 2^64: x = (b + 1) * 0x9E3779B97F4A7C15, x = x XOR (x >> 29), x = x * 0xBF58476D1CE4E5B9, x = x XOR (x >> 32), and T[b] is the low 61 bits of x. rot(v, n) rotates a 61-bit value left by n places.

The hash of scale s at position p is H(p) = rot(H(p-1), 1) XOR T[byte p] XOR rot(T[byte p-L], L mod 61). At the first byte of a job, H(p-1) counts as 0, and the leaving term is 0 for every p whose byte p-L lies before the job's first byte. Position p is eligible at scale s once p is at least the job's first position plus L - 1, so the window lies wholly in the job. An eligible position whose hash has its low k bits zero is an anchor. Its check is hash bits 60 to 37 and its index is hash bits 35 to 12.

Anchors go to admission in order of position and, at one position, of scale. Admission takes them as follows.

#. Positions are hashed in groups of ``LANES`` (one beat at ``LANES`` = 8, half a beat at 4). At most two anchors of one group enter the anchor queue, the first two in that order, if the queue has room, counting the anchor that leaves it in the same cycle; a further anchor of the group is dropped and counted in ``ANCHOR_OVERFLOW``. The queue holds 8 anchors and takes one out a cycle.
#. An anchor whose check and index equal those of the last admitted anchor of its scale, with a position less than L after that anchor's, is dropped and counted in ``REPEAT``.
#. An anchor that finds no free context (256 contexts) is dropped and counted in ``CTX_FULL``. A context becomes free for allocation up to three cycles after its bucket has been handled. One that finds its bank queue full (32 entries) is dropped and counted in ``BANKQ_FULL``.
#. Otherwise it is admitted: it is counted in ``ANCHORS`` of its scale and becomes the last admitted anchor of its scale.

An admitted anchor reads its bucket at line address ``TABLE_BASE[s] + 64 * (index & INDEX_MASK[s])``, with the sum taken over 40 bits. Its DDR5 bank is bits ``BANK_SHIFT + 4`` to ``BANK_SHIFT`` of that address. Reads are taken from the 32 bank queues in batches: up to ``BATCH`` reads from one bank in consecutive grants, then the next non-empty bank after it in rotating order. Within one bank, reads leave in admission order. A read leaves in its AR handshake (``m_axi_arvalid`` and ``m_axi_arready`` high at an edge) at most 11 cycles after the edge that accepted the beat which completes the anchor's window, when nothing else competes: its bank queue and the anchor queue are empty, no other bucket read or fetch is waiting for AR, and ``m_axi_arready`` is high.

Candidates, ranking and verification
------------------------------------

When a bucket returns, the block keeps each entry whose position q is non-zero, whose check equals the anchor's, and whose offset p - q is from 1 to ``HIST_MASK`` + 1 - 4,096. Of these, the first two in entry order become candidates. The block writes each bucket newest first, so these have the smallest offsets, and so the best scores, unless the memory has served a read after a later write of the same line. A candidate's match start is S = p - L + 1 and its offset is O = p - q, so it claims that the bytes from S - O onward equal those from S onward. Its score is L less the bit length of O.

Candidates of every scale wait in one pool of 16. A candidate that finds the pool full is dropped and counted in ``POOL_FULL``. A free engine takes the pool's best-scored candidate of the oldest open job, the oldest one among equal scores. There are ``LANES`` engines.

An engine drops its candidate without a fetch, counted in ``LIVE_DROP``, if another engine is working on, or one of the last four emitted matches covers, the same offset with a start at or before S and an end after S. A working engine's end is the end of the ring bytes it has requested so far, whether or not those requests have left on AR, or the byte after its start before its first request. This end can lie past the engine's first unequal byte until that byte has been compared. It drops it, counted in ``HORIZON_DROP``, if S lies 16,384 - 1,024 bytes or more behind the newest accepted position, because the local window would not hold it for the comparison.

Otherwise the engine compares the bytes from S - O onward, read from the history ring, with the bytes from S onward, held in the block's 16 KiB local window. It stops at the first unequal byte, at 4,096 bytes, at the end of the job, at a byte that the local window no longer holds, or at a ring byte that may have been overwritten (see History writer). An engine requests no fetch after it has compared the beat that holds the first unequal byte. Requests made before that still go out. It never compares a byte at or after the newest accepted position, and waits for it instead, unless the job has ended. The length is the number of equal bytes from S. A match of 64 bytes or more is emitted; a shorter one is counted in ``SHORT``.

Every emitted match therefore satisfies, for the data the source sent:

* bytes S to S + length - 1 equal bytes S - O to S - O + length - 1;
* 64 <= length <= 4,096, and 1 <= O <= ``HIST_MASK`` + 1 - 4,096;
* S and S + length - 1 lie in one job;
* the next byte pair differs, unless the length is 4,096, the match reaches the end of its job, or a horizon cut it (counted in ``HORIZON_CUT``).

Match out
---------

============ ===== ====== =======================================
Port         Dir   Width  Description
============ ===== ====== =======================================
match_valid  out   1
match_ready  in    1
match_data   out   128    A match word or a job-end word
============ ===== ====== =======================================

================ ============ ============================================
Bits             Field        Description
================ ============ ============================================
39 to 0          position     Match start S; for a job-end word, the position after the job's last byte
79 to 40         offset       O; 0 in a job-end word
92 to 80         length       64 to 4,096; 0 marks a job-end word
94 to 93         scale        The candidate's scale; 0 in a job-end word
127 to 95        zero
================ ============ ============================================

``match_valid`` stays high with the word unchanged until ``match_ready`` takes it. Each job gets exactly one job-end word. It follows every match of that job and precedes every match of the next job. Matches of one job may come in any order of position. A match that finds the output queue full, beyond the room kept for job-end words, is dropped and counted in ``MATCH_DROP``.

CSRs
----

AXI4-Lite, 12-bit byte addresses, 32-bit data, timed on ``clk_csr``. Accesses must be word aligned. A write and a read may be in progress together, and the port takes at most one of each at a time. Each ready rises in the ``clk_csr`` cycle after its valid (after both valids for a write, when ``awready`` and ``wready`` rise together), also after reset. While the previous response of its channel waits, a valid counts from the cycle after that response is taken. The write response follows in the cycle after the handshake, and a read's data in the cycle after its address. Write strobes are honoured per byte. An access to an unlisted address reads 0 and is ignored on write, with an OKAY response. Writes to read-only registers are ignored.

========== ============== ====== ============ =========================================
Address    Name           Access Reset        Description
========== ============== ====== ============ =========================================
0x000      ID             RO     0x4C4D4601   Block identifier
0x004      CTRL           RW     0            Bit 0 enable; other bits read 0
0x008      BATCH          RW     4            Bits 3 to 0: batch size, 1 to 8; 0 acts as 1, above 8 as 8, and reads back as written
0x00C      BANK_SHIFT     RW     13           Bits 5 to 0: lowest address bit of the bank number; below 6 acts as 6, above 35 as 35, and reads back as written
0x010      HIST_BASE_LO   RW     0            History ring base, bits 31 to 0; bits 11 to 0 read 0
0x014      HIST_BASE_HI   RW     0            Bits 7 to 0: base bits 39 to 32
0x018      HIST_MASK      RW     0x0000FFFF   Ring size less one, 2^n - 1 with n from 16 to 32; bits 15 to 0 read 1
0x020      TABLE_BASE_LO0 RW     0            Scale 0 table base, bits 31 to 0; bits 5 to 0 read 0
0x024      TABLE_BASE_HI0 RW     0            Bits 7 to 0: base bits 39 to 32
0x028      TABLE_BASE_LO1 RW     0            Scale 1, as above
0x02C      TABLE_BASE_HI1 RW     0
0x030      TABLE_BASE_LO2 RW     0            Scale 2, as above
0x034      TABLE_BASE_HI2 RW     0
0x040      INDEX_MASK0    RW     0x000FFF     Bits 23 to 0: index mask of scale 0
0x044      INDEX_MASK1    RW     0x000FFF     Scale 1
0x048      INDEX_MASK2    RW     0x000FFF     Scale 2
0x100+4n   COUNTER n      RO     0            Event counters, 32 bits, wrapping
========== ============== ====== ============ =========================================

A CSR write takes effect in the core within two ``clk`` cycles after the edge at which ``s_axil_bvalid`` rises. Table bases, masks, ``BANK_SHIFT`` and the history registers must only be changed while ``CTRL.enable`` is 0 and the block is idle (every open job has its job-end word out). Otherwise bucket addresses and fetches use a mix of old and new values, which can lose matches. A changed ``HIST_BASE`` or ``HIST_MASK`` can also give wrong matches, because an engine's later fetches then read the new region, whose bytes need not be those at the match's offset.

Counters, each incremented once for each event:

=== ================= ==================================================
n   Name              Event
=== ================= ==================================================
0   BEATS             Stream beat accepted
1   JOBS              Job-end word queued
2   ANCHORS0          Anchor of scale 0 admitted
3   ANCHORS1          Anchor of scale 1 admitted
4   ANCHORS2          Anchor of scale 2 admitted
5   ANCHOR_OVERFLOW   Anchor dropped at the anchor queue
6   REPEAT            Anchor dropped as a repeat
7   CTX_FULL          Anchor dropped with no free context
8   BANKQ_FULL        Anchor dropped with its bank queue full
9   BUCKET_READS      Bucket read issued
10  SLOT_FULL         Returned bucket dropped with no buffer slot
11  CANDIDATES        Candidate entered the pool
12  POOL_FULL         Candidate dropped with the pool full
13  LIVE_DROP         Candidate dropped as covered by a live or recent match
14  HORIZON_DROP      Candidate dropped as too old for the local window
15  FETCH_BEATS       Verifier fetch beat received
16  MATCHES           Match word queued
17  SHORT             Candidate that agreed on fewer than 64 bytes
18  WRITE_BACKS       Bucket write issued
19  RESP_ERRORS       Non-zero RRESP or BRESP received
20  MATCH_DROP        Match dropped with the output queue full
21  HORIZON_CUT       Match cut short by the local window or the ring
=== ================= ==================================================

Counter values cross from the core to ``clk_csr`` as ordinary timed paths. A read returns each counter as it stood at most two ``clk`` cycles before the edge that takes the read's address.

Where requests meet
-------------------

* Bucket reads and verifier fetches share AR. A fetch wins over a bucket read when both wait, so the verifier's round trips are not stretched; it enters only an empty AR register, so it waits one cycle after a bucket read drains. Write-backs leave at most one every three cycles. Bucket reads wait in a four-entry queue, and the bank picker only grants a read while that queue has room, so a granted read is never lost.
* Two anchors whose buckets are the same line may both be in flight. The second read may see the bucket before or after the first one's write; either is allowed.
* The local window is written by the stream and read by the verifier. A write goes first; the verifier's read waits a cycle, and ``m_axi_rready`` may drop while it waits.
* The context memory is written by admission and read when a bucket returns. Admission goes first. A bucket dropped for want of a slot still reads its context, and ``m_axi_rready`` may drop while more than two such buckets wait for admission's writes.
* A CSR write and read in the same ``clk_csr`` cycle to the same register: the read returns the old value. A read whose address is taken on a later ``clk_csr`` edge than the write returns the new value.
* A stream beat and a counter read in the same cycle: the read may or may not include the beat.
