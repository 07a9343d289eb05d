Top routed to GDS
=================

Run acc_17 took the top from a new floorplan to GDS with the flow of
acc_16 (blockages over the queue macros, ``PLACE_DENSITY`` 0.45, delay cells
for hold, two-cycle ``scan_en``), 6 threads throughout, from the synthesis of
acc_12. Placement and the clock tree used the routed slice views of run 11.
The slice's ECO wrote its final GDS and new views while the top was in
detailed routing, so the final report and the GDS took those: the top's tree
was balanced against the old views, whose slow-corner insertion delay was
15 ps shorter (438.7 against 453.8 ps).

Stages
------

=====================  ===========  ===========  ========  =======  ======  ==========  ======
stage                  setup, slow  hold, fast   overflow  markers  cells   area, um2   fence
=====================  ===========  ===========  ========  =======  ======  ==========  ======
clock tree             +13.1 ps     +9.7 ps                         8271    1145.9      36.2%
global route           +1.2 ps      +4.6 ps      0                  8338    1152.9      36.1%
detailed route                                             2
final, extracted       -145.6 ps    -5.8 ps                2        8338    1152.9      36.1%
=====================  ===========  ===========  ========  =======  ======  ==========  ======

Setup and hold at the clock tree use the placement estimate and, at global
route, the global route's. Cells count the top's own standard cells without
taps, fill and decap, and 849 of them are hold cells. The fence figure is
the cell area in the fence over its area less the two blockages
(2456.6 um2). Stage times: placement 7 minutes, clock tree 4, global route
11, detailed route 61, fill and final report with GDS 5.

Detailed route
--------------

The router converged where the acc_12 database had not::

    [INFO DRT-0199]   Number of violations = 2780.
    [INFO DRT-0199]   Number of violations = 348.
    [INFO DRT-0199]   Number of violations = 191.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 2.

=========================  =====================  =====================
                           acc_12                 acc_17
=========================  =====================  =====================
pin access, global route   115 s                  57 s
first iteration            6233, 18 minutes       2780, 12 minutes
second iteration           2666, 18 minutes       348, 5 minutes
markers left               437 at iteration 16,   2 at iteration 64,
                           2.5 hours (stopped)    61 minutes
=========================  =====================  =====================

The two markers are M2 spacing between ``slice_punt_data[103]`` (from
``u_slice1/punt_data[39]`` down the strip east of slice 1) and the notch
obstruction, at y = 169.0 and 203.9 um, 13 nm from the notch face. They
stood from the fifth iteration to the last. Removing that net's wires and
running the router again was tried: its first pass over the routed top
found 58 markers (M1 and M2 spacing) and took 12 minutes, and the run was
stopped 20 minutes in to leave time for sign-off, with the database of the
first route kept.

Finishing
---------

The first fill stopped on the region check::

    [WARNING DPL-0008] Region placement check failed (32).
    [ERROR DPL-0033] detailed placement checks failed.

The repair at global route names its buffers after the unit that they serve
(``u_punt_fifo/u_queue_high/wire2450`` and so on) and had legalized 32 of
them just outside the fence. ``quadrant_rows.tcl`` joins cells to the fence
by those names, and now takes the ones outside it out of the group again.
The second fill passed, and the final report then stopped on the supply::

    [WARNING PSM-0039] Unconnected instance FILLER_94_7005/VDD at location (379.404um, 26.190um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Beside the queue macros the fence's rows end at the keep-out, and the rows
restored in the quadrant from there held fill that no via reaches. Only rows
that reach the fence's east edge are restored now (143 of 485), so the
quadrant east of the macros has no fill. The report then found all shapes of
VDD and VSS connected, and its own drop analysis, with its default pattern
of 70 um bumps at a 140 um pitch, read 2.76% on VDD and 2.55% on VSS.

Sign-off later found fill without taps in the restored rows and scan port
buffers whose bracketed names broke the SPEF. Both were mended in the
finishing stage, as the record "Sign-off of the routed top" describes, and
the figures below are the same after it.

Final timing
------------

The final report reads the SPEF at each corner:

=============  ==========  =========  ==========  =========
corner         setup WNS   setup TNS  hold WNS    hold TNS
=============  ==========  =========  ==========  =========
slow           -145.6 ps   -1671 ps   -0.4 ps     -0.9 ps
fast           +23.1 ps    0          -5.8 ps     -34.0 ps
=============  ==========  =========  ==========  =========

At the fast corner the hold misses are all from ``scan_en`` to SE pins of
``u_punt_fifo``, which only the flow mode times. The slow corner's -0.4 ps
was not traced. The setup misses are slice 1's results on their way
to the west edge::

                        365.49  365.49   clock network delay (propagated)
     1   70.97  286.10  510.08  875.57 v u_slice1/res_desc[110] (remora_slice)
     1    5.10   65.24  589.48 1465.05 v output915/Y (BUFx2_ASAP7_75t_L)
                               -145.56   slack (VIOLATED)

The net from the slice pin crosses the channels unbuffered to the port
buffer, and after extraction it reaches 1309 ps of slew at that buffer,
against 320 ps allowed (573 pins over the limit in all, most of them on
such nets). The tree step had also clocked slice 1 late by seven BUFx4 (one
in the first balancing, six for its inputs), which costs its outputs about
125 ps against slice 0.

Clock arrival of each slice's registers (clock pin plus the view's insertion
delay) and the mean of the top's own registers:

==============  ========  ========  ========  ========  =============
corner          u_slice0  u_slice1  u_slice2  u_slice3  top registers
==============  ========  ========  ========  ========  =============
slow            673.7 ps  798.5 ps  731.9 ps  785.6 ps  643.5 ps
fast            451.0 ps  504.3 ps  463.7 ps  500.6 ps  401.8 ps
==============  ========  ========  ========  ========  =============

Open
----

The slow-corner setup misses on slice 1's results and the slew on the
channel nets need the slice clock padding in ``cts_post.tcl`` judged with
routed parasitics, and the slices' output nets a stronger drive or a
repeater where the channel meets a strip. The clock tree was not built again
on the ECO's views. The two markers at the notch remain.
