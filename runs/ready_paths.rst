Ready inputs of the slice: output registers on clock gates
==========================================================

Cause
-----

``res_ready`` and ``punt_ready`` act in the cycle in which they arrive. In the
slice of release 1.1 ``res_ready`` was the load enable of the 162 flip-flops of
the output store's result register and ``punt_ready`` that of the 64-bit punt
beat register. Sign-off's worst setup path in the clean-checkout run of
``724dad4`` ran from ``res_ready`` through two BUFx2, an OR2, two BUFx5 (the
second with fanout 31 and 109 ps) and the enable's OA21 into
``u_output_store.res_desc[49]``, +5.7 ps at SS. A second layout of the same
flow missed by 0.46 ps on such a path (run record "make signoff from a clean
checkout of commit 724dad4", Margins). The margin was set by where placement
and routing left the buffer tree of the enable.

``make ready-margin`` reports every endpoint that the two inputs reach, with
sign-off's slow parasitics. On the signed slice of the run of ``724dad4``:

===================================  ==============
endpoints of ``res_ready``           worst setup
===================================  ==============
``res_desc[*]`` (load enables)       +5.7 ps
``read_pointer[*]``                  +22.7 ps
``count[*]``                         +24.3 ps
``entry_ready[*]``                   +49.1 ps
===================================  ==============

``punt_ready`` reached ``count[*]`` at +16.8 ps and ``punt_data[*]`` at +17.3
ps.

Fix
---

The fix came in three steps, each judged on a scratch layout of the slice
(``make signoff-slice-layout``), before it was kept.

1. ``bd34f47``: the result register and the beat register load on a clock
   gate each, whose enable ``res_ready`` or ``punt_ready`` drives.
2. ``ebc1631``: an output store entry's ready bit is cleared when the entry is
   allocated, not when it is popped, and the two registers load on four and two
   gates, one for each part of the register.
3. ``b705d9f``: the pointers of both queues carry one bit more than their
   index, and their difference is the count, so a pop only advances the read
   pointer.

With the third step, ``res_ready`` reaches the enables of the four gates, the
read pointer's enable and ``res_valid``, and ``punt_ready`` the two gates, the
read pointer and the beat state.

Run 33 (``bd34f47``, 7 threads)
-------------------------------

The slice was routed with no violation. On the flow's own extraction (which
sign-off's equals past the header) ``res_ready`` reached 28 endpoints. The
worst was ``entry_ready[15]`` at -0.3 ps, through 8 cells of the pop decode,
and ``read_pointer`` read +10.2 ps and the gate's enable +38.0 ps. The one
gated tree of the 162-bit register spanned the slice's result pins, and its
leaf buffers differed by up to 58 ps, so the scan links from the entries into
``res_desc`` missed hold by up to 13.6 ps at FF (``res_desc[76]/SI``). The
threshold-voltage ECO stage found no LVT cell to swap and left setup at -1.81
ps on the flow's extraction. Sign-off of this slice was stopped once the next
step was chosen.

Run 34 (``ebc1631``, 5 threads)
-------------------------------

At global route, in the placement estimate of the platform's wire RC, the
worst endpoint of ``res_ready`` was ``count[1]`` at +18.4 ps through 9 cells,
because synthesis merged the pop into the count's update. The gates' enables
read +20.7 ps.

Runs 35 and 36 (``b705d9f``, 4 threads, and ``cce4db6``, 6 threads)
--------------------------------------------------------------------

Neither reached detailed routing. In run 35 the tree step's timing repair
stopped at the default cap of 20% of the instances with 6,505 hold buffers
(RSZ-0060), which ended the flow. The tree read -195.2 ps of hold skew at SS,
from ``u_policer.u_control.counter[6]`` to the write clock of state bank 7,
against -139.4 ps in the run of ``724dad4`` and -142.6 ps in run 34, and the
repair began with 4,258 hold endpoints (3,972 in the run of ``724dad4``), the
worst -94.6 ps at a scan input of ``u_input.stage1_descriptor[34]``. ``cce4db6``
raised the cap to 30%. With it, run 35 again and run 36 both placed 6,602 hold
buffers and read the same skew, so the two thread counts gave one layout, and
global routing then failed on congestion (GRT-0116), 40 overflows in all on M2,
M4 and M6. They lie along the north pin edge (y = 128 to 130 um, among the
``rbk_data``, ``tbl_data`` and ``desc_data`` runs) and in one row at y = 35
um. The cause of the larger skew has not been found, and no layout of
``b705d9f`` has been routed, so the margin of the ready inputs with this step
is not measured. The last routed layout of the changed store is run 33's.

Most of the hold buffers sit on scan links, which the chains take by location
across the store's gated clocks. Counted by the first load behind each
buffer in the tree step's database:

==================================  ======  ======
load                                run 34  run 36
==================================  ======  ======
output store, scan inputs           2,346   2,454
punt queue, scan inputs             864     802
policer, scan inputs                808     717
``u_input``, scan and data inputs   243     481
``lookup_context``, scan inputs     100     262
==================================  ======  ======

So the run-to-run change is mostly at the slice's input registers, while the
scan links between gated clocks hold the largest share in both.

Run 37 (``1896aa7``, from run 36's floorplan, 8 to 10 threads)
--------------------------------------------------------------

``1896aa7`` orders each chain's band by 20 um columns and, inside a column, by
clock net. On the same floorplan as run 36:

=========================================  ======  ======
figure                                     run 36  run 37
=========================================  ======  ======
scan links between two clock nets          3,993   801
hold endpoints at the tree step's repair   4,258   1,721
hold buffers, tree step                    6,602   2,459
hold buffers, global route                 none    320
global route overflow                      40      0
setup and hold, global route estimate      none    +2.2, +4.4 ps
=========================================  ======  ======

The floorplan check (54 of 54) and the scan shift of the 8 chains pass on it.
In the placement estimate of the platform's wire RC, ``res_ready`` reaches 11
endpoints: the four gates' enables at +45.2 ps worst, the read pointer at
+50.1 ps and ``res_valid``. ``punt_ready`` reaches 9, worst the read pointer
at +11.2 ps through six cells, where synthesis merged the pop into the
pointer's increment, and the two gates' enables at +81.2 ps. Detailed routing
of run 37 was started and had not ended when this was written.

Open
----

- A routed and signed-off layout of the slice with the three steps and the
  chain order, and the worst slack of every ``res_ready`` and ``punt_ready``
  path in it and in a second layout (``make ready-margin``).
- ``punt_ready`` to the punt queue's read pointer, six cells deep in run 37.
- The hold skew of the tree in runs 35 to 37 (-189.6 ps in run 37), which the
  chain order made cheaper to repair but did not remove.
