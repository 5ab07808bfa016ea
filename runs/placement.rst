Placement at 714 ps
===================

Each run went through floorplan, scan swap, global placement, chain stitching and detailed placement with timing repair, at the slow corner with estimated parasitics, 5% derates and 20 ps uncertainty. The milestone asks for setup WNS no worse than -36 ps at placement.

Runs
----

======== ============== ============================================= ======== ========
Run      Netlist        Change                                        WNS (ps) TNS (ns)
======== ============== ============================================= ======== ========
place-1  syn-1, 8 lanes base flow                                     -255.4   -304.6
place-2  syn-1          setup repair after detailed placement         -139.2   -221.8
place-3  syn-1          repair's area price raised                    -123.3   -241.3
place-4  syn-2, 4 lanes as place-3                                    -85.1    -58.4
place-5  syn-3          scan_en by case analysis; gates of 16 bits+   -48.8    -0.74
place-6  syn-4          shallower RTL (b04937c, verifier split);      +31.2    0.0
                        synthesis aims at 90% of the period
======== ============== ============================================= ======== ========

place-1 to place-3
------------------

At the default area price the repair after detailed placement gave back almost every change it made, with a third of the core free (RSZ-9933), so the flow raises that price. The worst path of place-1 ran from the bank queue register files through one OR tree that synthesis had built across the west and east clusters, about 600 um of wire into the AR register.

place-4
-------

With 4 lanes the worst paths were logic depth, 15 to 20 levels with under 30 ps of wire each:

.. code-block:: text

   u_verify.u_window.flush_want   -85.1
   u_rank.f1_pass                 -78.4
   u_verify.b_cover               -77.0
   u_admit.admit_repeat           -64.9   (70 to 97 ps of wire to the picker and back)
   u_hash.term                    -55.1   (690 endpoints)

Besides these, about 2,500 SE pins failed by 20 to 44 ps. The functional SDC timed ``scan_en`` with its 360 ps budget into some 28,000 SE pins, and the buffer tree came out 11 to 13 levels deep. ``scan_en`` only changes with the clock stopped between shift and capture, so the sign-off SDC now holds it low by case analysis in the functional mode, and the layout flow leaves it free, with its setup into SE pins left out, so that repair still sees hold on the scan paths. Synthesis also put a clock gate on every enable of 7 bits on average (3,423 gates); gates now need 16 bits or more, which left 1,124.

place-5
-------

.. code-block:: text

   u_admit.admit_repeat     -48.8
   u_rank.f1_pass           -40.5
   u_verify.u_window.flush_want  -34.8
   u_batcher.u_picker.occupancy  -22.6
   u_verify.b_old           -16.8

The scan and clock-gate changes removed most of the TNS. The remaining paths are the same logic-depth paths, which the RTL changes of commits b04937c and the verifier's split shorten. Trial global routing after place-5 still overflowed (61 gcell edges after the last pass), concentrated on M6 at the south edge where the inner bank-queue clusters meet the AXI block.

place-6
-------

Synthesis run syn-4 (commit 2f3b054, after the verifier split, with the 90% aim) gave 109,511 cells, 25,448 registers, 1,157 clock gates and 15,914 um2 of cell area. Placement met the period with 31.2 ps to spare and no negative slack, which meets the milestone's -36 ps. The worst endpoints are spread over units, none deeper than 15 levels:

.. code-block:: text

   u_rank.f1_below_high[3]    31.2 (MET)
   u_verify.job_gap[5]        33.1 (MET)
   u_admit.ctx_data_job[0]    33.3 (MET)
   u_admit.admit_repeat       34.2 (MET)
   u_hash.term[723]           38.4 (MET)

Design area after placement was 31,782 um2, 68% of the core. The trial global route still ended with 193 overflowed gcell edges, which the routing stage must clear before detailed routing. The picture is runs/place-6.png.

Not done at placement: hold (judged after the clock tree), the fast corner, and routing.
