make signoff from a clean checkout of commit cb1fbab, stopped
==============================================================

``make signoff`` was started on a fresh clone of commit ``cb1fbab`` with an
empty ``build/`` (a link to an empty folder) at 03:54 and stopped at
06:49, after 2 h 55 min, in the slice's detailed routing. It was stopped to
give the machine's cores to the top's runs acc_22 and acc_23, since the steps
still ahead of it (the rest of detailed routing, the slice's ECO round, its
views and sign-off, the top to GDS, the top's sign-off, the own checks and
flat timing) would have run past the end of the working session. From 05:13
on it ran at a lower priority (nice 10) beside those runs, with 6 threads.

Each step's time, from the flow's logs:

==============================  ================
step                            time
==============================  ================
``make bench-wrap``             198 s (PASS)
slice synthesis                 1 min 45 s
slice floorplan                 1 min 56 s
slice placement                 11 min 33 s
slice clock tree                4 min 45 s
slice global route              27 min 9 s
slice detailed route            over 2 h: 31 markers left after its fourth
                                pass, the fifth begun
==============================  ================

The run showed that the committed flow rebuilds the slice from a clean
checkout through global routing with no hand step. It did not show the whole
chain; ``make signoff`` has still not been run end to end.
