Sign-off of the slice's ECO layout, after the pending list
==========================================================

The layout of run 13 went through ``signoff run signoff/remora_slice.toml -j 6`` once more, after run 14
had shown the pending hold row to be mended and the second ECO round (run 15) had been discarded. The
pending list now holds one slice row, for the slew pin. The run took 24 minutes (20:55 to 21:19) and ended::

   OPEN  electrical   11 of 13 items passed, 228 s
           fail slew/func/SS: 1 pins over; worst _32916_/B 0.3438 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _32916_/B 0.3438 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 1427 s
   SIGNOFF OPEN remora_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure equals run 14's, since the layout is the same:

=====================  =========  =========
corner                 setup      hold
=====================  =========  =========
SS                     +8.1 ps    +25.8 ps
TT                     +95.8 ps   +14.8 ps
FF                     +129.0 ps  +4.2 ps
=====================  =========  =========

Clock slew at the typical corner is 52.0 ps, clock skew 102 ps and latency 392 ps, port skew 39 ps, power
74.1 mW, IR drop 0.95%, and the router and DRC checks find no marker. The project's own clock slew check
(``scripts/clock_slew.sh`` with ``6_final.spef`` of run 13) passes in func and shift mode, with the worst pin
at 56.6 ps at the slow corner and 51.2 ps at the fast one, both at ``u_punt_queue.entry[212]/CLK``.

The two mutants that survived run 12 survive again: survivor 12 (an output store entry's clock gate fed
from the inverted bank 0 clock) and survivor 105 (``rst`` stuck at 0 in the ``table_valid`` logic). The
draw is the same, so 29 of 30 and 19 of 20 are caught as before.

Views
-----

``make views`` wrote the views at 17:14 from the layout of run 13, one openroad session for each corner
with only that corner's Liberty read, and from ``build/remora_slice/base/objects/views.sdc``, a copy of the
slice SDC without ``set_driving_cell``. Values are in ps; clock to output is the least and the most over the
outputs at the smallest load of the table (1.44 fF):

=======  =======================  =======================  ===============================
corner   min clock tree (r / f)   max clock tree (r / f)   clock to output, least / most
=======  =======================  =======================  ===============================
fast     210.5 / 217.9            292.1 / 304.2            273.4 / 369.3
typical  257.8 / 276.6            351.2 / 374.4            342.6 / 472.4
slow     340.1 / 385.8            453.7 / 504.7            461.5 / 651.1
=======  =======================  =======================  ===============================

The least clock to output is at ``res_desc[20]`` and the most at ``punt_data[34]`` in every corner. A fast
view written from the layout of run 11 with the old SDC, which sets the driving cell and then
``set_drive 0``, had clock tree arcs 3.4 to 4.0 ps longer than one written from the copy without
``set_driving_cell``, so ``set_drive 0`` alone did not take the port's driver out of the arcs.

Open
----

The slew pin ``_32916_/B`` (343.8 ps against 320 ps) keeps the verdict at OPEN. Hold at the fast corner
leaves 4.2 ps inside the slice. The GDS, the SPEF and the views in the build folders are those of run 13.
