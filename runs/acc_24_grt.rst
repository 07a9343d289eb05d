Top: one driver for each slice on the broadcast nets (acc_24), stopped at global route
=====================================================================================

Why
---

With the slice views that carry the kit's 320 ps limit on every input pin
(``flow/scripts/view_limits.py``), an STA of acc_23's routed top with its own
SPEF at SS (``openroad`` with the slow libraries, the views and
``6_final.spef``; not a sign-off run) counts 467 pins over the limit, 323 of
them slice inputs: 111 of slice 0's descriptor pins, 89 of slice 2's, and
``tbl_data`` at slices 0, 1 and 2 (32 each). On acc_22's layout the same STA
counts 671 (308 slice inputs). The worst are the table engine's write data:
``tbl_data[6]`` is one net from a repair buffer in the top region to all four
slices, with 1.61 ns of slew at slices 0 and 2 and 1.02 ns at slice 1. The same
STA with a global-route estimate on acc_23 (capacitance raised by 35%, as in
the earlier estimates) counts 518 pins.

What was tried
--------------

acc_24 started from acc_23's synthesis, in ``build/acc24``, with 6 threads, on
the flow files of commit ``8034467`` plus:

- ``flow/remora_acc/broadcast.tcl``: each slice pin of a net that reaches
  several slices gets a BUFx12f of its own in the top region (35 nets: the 32
  bits of ``tbl_data``, the scan and test controls);
- ``strip_repeaters.tcl``: slice 0's descriptors, from their port cells on the
  notch's west face along the north strip and down the vertical channel, are
  cut in the north strip (109 runs, 109 BUFx12f);
- ``CAP_MARGIN = 10`` for the top's repair.

Three global routes, each from placement:

=====  ============================================  ==========================================
route  slice 2's copies                              global route
=====  ============================================  ==========================================
1      own buffers at the region's south-west        failed (GRT-0116): 847 overflow (M6 564,
       corner, cut in the south strip (33 runs more  M3 160), wire length 474,678 um against
       there, 140 buffers in all)                    acc_23's 389,133; after five iterations
                                                     2,933 congested gcells, most at the bottom
                                                     of the vertical channel
2      own buffers at the region's north-west        stopped after 20 iterations with 744
       corner, along the horizontal channel          congested gcells, most at the bottom of
                                                     the vertical channel; slice 2's copies
                                                     among the nets named there
3      none: slice 2 stays on the net (105           first round down to 14 gcells after 25
       buffers)                                      iterations, at the region's north-west
                                                     corner and in the strip beside slice 1's
                                                     side pins; the router's second round (with
                                                     the clock nets' rule dropped) had 222 after
                                                     30 iterations, and the run was stopped
=====  ============================================  ==========================================

What it showed
--------------

The bottom of the vertical channel carries slice 2's side buses and slice 3's
results down to the south strip, and acc_23's global route passed there only
in its third try. Any second wire for each of slice 2's 33 broadcast pins,
whichever way it comes, overflows it. With slice 2 left on the net, the 70
buffers for slices 0 and 1 at the region's north-west corner crowd the mouth of
the horizontal channel, where slice 0's and slice 2's side buses enter the
region, and slice 1's copies the strip beside its side pins. No layout came of
it, so no timing or slew figure after routing was measured. ``broadcast.tcl``
is kept in the repository, not sourced by the flow, as the record of the
change.

acc_25: the descriptor cut and the margin alone
-----------------------------------------------

acc_25 (``build/acc25``, from acc_24's floorplan) kept only slice 0's
descriptor cut in the north strip and ``CAP_MARGIN = 10``. Its global route
came down to one congested gcell after 30 iterations, at the top of the
vertical channel beside slice 1 (``rbk_data[85]``, on a gcell with no
capacity), and then failed (GRT-0116) with 576 overflow, 570 of it on M4.
Neither change is in the committed flow, which stays at acc_23's.

What follows
------------

The top's routing is at its limit at acc_23's density: its committed global
route passed only on its third configuration, and each of these four changes
(at most 140 buffers and no more than about 35 extra wires in any one place)
overflowed it. Cutting more of the long runs needs routing room that the plain
12 um channels and 6 um strips do not give: wider strips or channels, or a
repeater island at the channels' crossing, which the plan leaves out.
