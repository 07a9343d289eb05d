make signoff from a clean checkout of commit 8034467
====================================================

How it was run
--------------

A fresh clone of commit ``8034467``, with ``build/`` a link to an empty
folder. The slice's steps up to its global route were not run again: they
were taken from the clean run of commit ``cb1fbab``
(``runs/make_signoff_cb1fbab.rst``), since none of their inputs changed
between the two commits (``git diff cb1fbab 8034467`` touches, among the
slice's files, only ``views.tcl``, ``view_limits.py`` and
``segment_supply_pins.py``, which act after routing, and the ECO recipe in
the Makefile). From that global route:

1. the slice's detailed routing, by ORFS's ``do-5_2_route do-5_3_fillcell
   do-5_route do-5_route.sdc`` with 8 threads: 69 min 36 s (08:43 to 09:52),
   0 router violations;
2. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 ACC_CORES=8``, from 09:52, with
   one other run of 6 threads beside it (the top experiments acc_24 and
   acc_25, then a second ECO round on this slice).

The whole chain from an empty folder therefore took the clean run's 47 min
to the slice's global route (6 threads, part of it at a lower priority), the
70 min of detailed routing and the steps below.

``make signoff``
----------------

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
``bench-wrap``             PASS    157 s          counter wrap run
``signoff-slice-layout``   PASS    6,836 s        slice fill, report and GDS (5 min); one ECO
                                                  round (98 min, 90 of them in detailed
                                                  routing: 729 cells changed, 10,456 nets
                                                  routed again, 0 markers); report and GDS
                                                  (7 min); views, one session a corner (4 min)
``signoff-slice``          FAIL    1,207 s        ``SIGNOFF FAIL remora_slice``: 25 passed;
                                                  failed slack, electrical, record
``signoff-acc-layout``     PASS    4,487 s        top from synthesis to GDS on the new views
                                                  (global route without overflow, 0 router
                                                  markers)
``signoff-acc``            FAIL    2,558 s        ``SIGNOFF FAIL remora_acc``: 26 passed; failed
                                                  levels (the slice failed) and record; slack
                                                  and electrical open as ``signoff/pending``
                                                  lists
``signoff-floorplans``     PASS    4 s            both floorplan checks (43 items at the top)
``signoff-own-checks``     PASS    561 s          reset simulation (RTL and both routed
                                                  netlists), scan shift (8 and 36 chains),
                                                  SLVT share (4.8% and 15.0%), clock slew,
                                                  withdrawn macro
``signoff-flat-timing``    FAIL    651 s          func slow: setup -259.2 ps at
                                                  ``res1_desc[0]``, 370 endpoints; func fast:
                                                  -115.7 ps, 3 endpoints; hold passes (22.6 and
                                                  0.9 ps); shift passes at both corners
=========================  ======  =============  ==============================================

``make signoff: 16461 s in all, commit 8034467`` (4 h 34 min, 09:52 to 14:27).
With the 70 min of the slice's detailed routing and the clean run's 47 min to
its global route, the chain from an empty folder took about 6 h 31 min.

The top
-------

The top of ``make signoff`` is the committed flow's (acc_23's configuration)
on this run's slice views, which carry the kit's slew limit on the slice's
inputs. Its sign-off:

==============  ==================================================================
check           figure
==============  ==================================================================
slack           setup at SS -42.3 ps, ``u_gate_slice1/open`` to slice 1's
                ``res_ready`` (9 endpoints); output setup -151.7 ps at SS (16
                endpoints) and -58.0 ps at TT (6), slice 1's results; hold +0.8 ps
                at FF
electrical      slew: 445 pins over 320 ps at SS, 429 at TT, 417 at FF; worst
                1.474 ns at ``strip_repeater_490/A``, the first piece of slice 2's
                ``rbk_data[8]`` to its south strip repeater, 472 um routed for a
                way of about 170 um (``rbk_data[29]``: 488 um); capacitance:
                ``u_punt_fifo/_1284_/Y`` 24.27 fF, ``_1290_/Y`` 24.09 fF against
                23.04 fF
clocks          pass (16 items)
ir              VDD 0.58%, VSS 0.77% (at most 2%)
power           305.3 mW at TT
drc, lvs        pass (DRC 42 min)
record          failed: cell area 1,273.1 um2, setup -151.7 ps and wire length
                366,120 um against acc_22's recorded 1,163.5 um2, -45.9 ps and
                354,780 um
==============  ==================================================================

The pending list now gives this top's figures.

The slice
---------

The slice of ``make signoff`` is not the slice of record. One ECO round on a
fresh route left it short of sign-off, where the slice of record (run 22) had
four rounds, each started by hand on the one before with its own settings:

====================  =========================================  =====================
figure                ``make signoff`` (8034467)                 run 22 (of record)
====================  =========================================  =====================
cells at synthesis    27,050                                     26,904
cell area             5,128.9 um2                                5,131.3 um2
setup, SS             -24.7 ps, one endpoint                     +16.4 ps
                      (``u_policer.stage8_forward_select[3]``
                      to ``stage9_candidate[42]``)
hold, FF              +0.9 ps                                    +6.4 ps
slew                  3 pins over 320 ps at SS, worst            none
                      ``_32780_/A`` 397.1 ps
power                 73.3 mW                                    73.4 mW
DRC, LVS, IR, bench,  pass                                       pass
mutants, coverage
====================  =========================================  =====================

The ``record`` check failed because the setup figure differs from run 22's
recorded one by more than its tolerance. The flow's estimate before the ECO's
routing had +21.2 ps of setup and +12.0 ps of hold; the reroute of 10,456 nets
took both away. The flow's final report gave -24.7 ps as well.

A second round
--------------

A second ECO round on that slice's ECO layout (``make eco
ECO_SOURCE=build/remora_slice/base_eco NUM_CORES=6``, in a copy of its build
folder, from commit ``746d905``) changed 178 cells, added 172 hold buffers and
routed 3,592 nets again, in 95 min with its report and GDS. Before routing, its estimate had +24.7 ps of
setup and +12.0 ps of hold; after routing, the flow's final report gave
-24.07 ps, on the same path. On it, ``_30235_`` (AOI221x1, SLVT) drives
14.0 fF into ``stage9_candidate[42]/D`` with 222.6 ps of slew, and the capture
clock arrives 52.8 ps before the launch clock. The ECO's estimate, which reads
the old layout's SPEF for the nets it leaves alone, is about 49 ps optimistic
on this path; a further round on the same settings would meet the same path.
No sign-off was run on the second round.

A second ECO round (continued)
------------------------------

A third round on the second one's layout with ``ECO_SETUP_MARGIN=60`` changed
166 cells (estimate before routing: +60.0 ps of setup, +12.0 ps of hold) and
was stopped in its detailed routing to free the machine for the sign-off runs
below; it has no result.

Sign-off with the pending list brought to these layouts
-------------------------------------------------------

With the pending list of commit ``f4cf354`` (rows for the slice's setup miss
and slew pins, and the top's rows of this run), both levels' layouts of this
run were judged again in the same checkout, with ``--record``:

- ``signoff run signoff/remora_slice.toml -j 7 --record``:
  ``SIGNOFF OPEN remora_slice (not signed off): 25 passed; open: slack,
  electrical``; the same figures as above.
- ``signoff run signoff/remora_acc.toml -j 7 --record``: ``SIGNOFF OPEN
  remora_acc (not signed off): 26 passed; open: slack, electrical, levels``
  (``levels`` is open because its slice is), with the figures above; DRC took
  45 min.

Both levels of the committed flow's own build are thus open, not failed, with
every miss in ``signoff/pending``; ``runs/signoff.csv`` holds their figures.
