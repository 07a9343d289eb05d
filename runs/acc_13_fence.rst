Top fence: crowding in front of the punt queue macros
======================================================

The detailed route of the acc_12 database ran 2.5 hours with 5 threads and
was still at 437 markers in its sixteenth iteration, from 6233 in the first::

    [INFO DRT-0199]   Number of violations = 6233.
    ...
    [INFO DRT-0199]   Number of violations = 437.

Every marker lay within x 340 to 360 um and y 20 to 60 um, on M1 to M3, on
nets of ``u_registers`` and ``u_punt_fifo``: 217 Lef58EolKeepOut, 104 shorts,
52 end-of-line spacing, 31 metal spacing and 28 cut spacing. That window is
the strip of the top region in front of the pin side of ``u_queue_high``.
Runs acc_13 to acc_16 found the cause and were judged at the clock tree and,
for the last, at global route. All four started from the acc_12 synthesis
with the routed slice views of run 11.

Cause
-----

The two queue macros stand inside the fence, but they are not members of the
region's group, and the global placer did not count them::

    [INFO GPL-0015] Region area:                  4546.846 um^2
    [INFO GPL-0017] Fixed instances area:            0.000 um^2
    [INFO GPL-0019] Utilization:                    19.838 %

It spread the fence's 900 um2 of cells over the whole region, macros
included, and legalization moved each cell that lay on a macro into the
nearest free rows. Those were the 4 um between the 6 um pin-side keep-out and
the rows that the tap cell step cuts 2 um from the macro. The keep-out was an
instance halo only, which neither placer honours. Cell occupancy in 2 um
columns along the pin side, from the placed database of acc_12:

=================  =====  =====  =====  =====  =====  =====
x (um)             346    350    354    356    358    360
=================  =====  =====  =====  =====  =====  =====
y 36 to 46 um      55%    71%    95%    113%   82%    0%
y 46 to 56 um      49%    70%    74%    108%   85%    0%
=================  =====  =====  =====  =====  =====  =====

Occupancy counts each cell at its centre, so a column that a row of cells
straddles can read over 100%. The north end of the fence (y above 116 um)
held almost no cells.

The clock tree step then repaired hold at 1069 endpoints. Counted by what
each chain of hold cells drives, in the acc_12 database (1857 hold cells in
all, 752 of them in the fence):

* SI pins of the top's own chains. Adjacent flip-flops are stitched QN to SI,
  and most shift paths had 0 to 15 ps of slack, under the 15 ps margin.
* The queue macros' ``wd_in`` pins, which need 50 ps of hold, behind the
  inverters on the ``punt_data`` registers.
* The slices' descriptor inputs, about 900 cells in the strips along the
  notch faces, outside the fence.

The hold cells in the fence went to their endpoints, into the crowded strip.

Fix
---

``macros.tcl`` puts a hard placement blockage over each queue macro and its
keep-out (6 um on the pin side, 2 um elsewhere) and cuts the rows under it,
so that the tap cell step puts its end caps outside the blockage. The placer
now counts 2099 um2 of fixed area in the region, and the detailed placer
keeps out of the keep-out. ``PLACE_DENSITY`` went from 0.60 to 0.45, since
at 0.60 the cells packed to 55 to 60% near their pins and left the north end
of the fence empty. The clock tree step frees the HB delay cells (barred by
the platform's ``*xp*`` pattern) for its hold repair only. In the flow mode
of the SDC, ``scan_en`` and ``test_mode`` get two core cycles.

=====================================  ==========  =========  =========  ==========  ==========
after the clock tree step              acc_12      acc_13     acc_14     acc_15      acc_16
=====================================  ==========  =========  =========  ==========  ==========
change                                 before      blockage   density    delay       scan_en
                                                              0.45       cells       two cycles
peak fence column, y 26 to 116 um      113%        94%        61%        58%         58%
fence cells, um2 (free area)           926 (2825)  918 (2457) 896 (2457) 888 (2457)  889 (2457)
hold cells, all                        1857        1801       1593       817         817
hold cells in the fence                752         713        572        384         385
setup WNS, slow (placement RC)         +26.0 ps    +23.4 ps   +13.1 ps   +13.1 ps    +13.1 ps
hold WNS, fast (placement RC)          +14.7 ps    +13.1 ps   +6.3 ps    +9.7 ps     +9.7 ps
=====================================  ==========  =========  =========  ==========  ==========

The free area is the fence less the blockages, and for acc_12 less the
macros and the 2 um around them where the rows are cut. In acc_13 the hold
cells of the ``wd_in`` pins still packed the rows in front of
``u_queue_low`` to 94%, which the lower density and the delay cells then
cleared. acc_16 routed globally without overflow, and the router's pin
access took 49 s against 115 s in acc_12:

=====================================  ==========  ==========
global route                           acc_12      acc_16
=====================================  ==========  ==========
overflow                               0           0
setup WNS, slow                        -41.4 ps    +1.2 ps
hold WNS, fast                         +15.1 ps    +4.6 ps
pins over the slew limit               489         590
=====================================  ==========  ==========

Both global routes needed ten or eleven extra iterations to clear overflow,
all of it over the slices, where M1 to M6 have no capacity.

The delay cells halved the hold cells, most of all on the descriptor inputs
(913 cells to 304). The two-cycle ``scan_en`` removed a miss of 156 ps at
slice 1's ``scan_en`` pin after the tree, a path that only the flow mode
times, and changed nothing else in these numbers. In acc_14 to acc_16 the clock tree step padded the clocks of slices
1, 2 and 3 with five or six BUFx4 each, because the inputs of each slice
looked worse than its outputs, so the worst inputs are not the scan enable.

Open
----

Slice 0's clock pin is fed along the north strip and stays about 100 ps
later than the other slices at the slow corner, and the padding of slices 1
to 3 leaves the slices' registers 75 to 145 ps after the top's own. The
timing views hold every path across the boundary, so the top's slack stands,
but the hold cells on the descriptor inputs follow from it. The 590 pins
over the slew limit are on the channel nets that the slices drive, as in
acc_12.
