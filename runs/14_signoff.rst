Sign-off of the slice after its ECO
===================================

``make views`` wrote the slice's LEF and one Liberty view a corner, each in a
session of its own, from the layout of run 13 and from a copy of the SDC
without ``set_driving_cell``. ``signoff/remora_slice.toml`` names that layout,
and ``signoff run signoff/remora_slice.toml -j 6`` judged it (17:17 to 17:41)::

    verdict FAIL
    slack        fail   nothing fails under the pending row remora_slice:slack:hold/*/FF: remove the row
    electrical   open   slew/func/SS: 1 pins over; worst _32916_/B 0.3438 ns (at most 0.32)

Every other check passed: bench (twelve runs), coverage (lines and branches
100%), mutants (29 of 30, 19 of 20), gatesim, equivalence, crossings,
placement, grid, routing (0 markers), power (74.1 mW), IR drop (0.95%
against 1%), DRC (0 outside the classes that stock blocks break too), LVS,
clocks (52.0 ps at the typical corner) and the SDC checks.

=====================  ========  =======
corner                 setup     hold
=====================  ========  =======
SS                     +8.1 ps   +25.8 ps
TT                     +95.8 ps  +14.8 ps
FF                     +129.0 ps +4.2 ps
=====================  ========  =======

The failure is the pending hold row, which the ECO has mended, and the slew
row stands for the one pin left. The pending list now holds only the slew
row. The hold margin of 4.2 ps at the fast corner is the figure that flat
timing found inside every slice as well.

The two mutants that survive (an output store entry's clock gate fed from
the inverted bank clock, and ``table_valid`` not cleared by reset) were read
against the RTL: the first shows only on ``resN_desc`` while ``resN_valid``
is low, which the interface leaves undefined, and the second is overwritten
by the next operation's row beats before ``rbk_valid`` can show it. Both are
listed in ``tb/README.rst``.

The pending file was then edited, so this run's verdict is not the one that
a new run on the same layout would give. Run 16 is the run after the edit.
