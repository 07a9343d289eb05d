Slice ECO, first round
======================

``make eco`` took the routed slice of run 11 (``build/remora_slice/base``) to a
layout of its own in ``build/remora_slice/base_eco``, with 6 threads. It
started at 15:08 and wrote its GDS at 17:06, almost all of it in detailed
routing.

Cause
-----

Run 12 left 23 hold misses at the fast corner (worst -13.9 ps) and 5 data
pins over the slew limit at the slow corner, and the project's clock slew
check found 29 clock pins over the SDC's 60 ps at the slow corner, at the
policer's gated clocks and at the macro clock pins of banks 3 and 7. The
earlier ECO script stopped in detailed routing::

    [ERROR DRT-1231] Pin u_output_store.g_entry[3].tagged_result[14]$_DFF_P_/SE does not have access point

on a net that it had not touched.

Fix
---

``flow/scripts/eco.tcl`` now mends clock slew first: every clock pin over
``ECO_CLOCK_SLEW`` (55 ps) has its driver sized to the strongest cell of its
kind, or gets a BUFx24 among its far loads. It then runs ``repair_design``
and hold repair with ``ECO_HOLD_MARGIN`` (12 ps). The wires of every net on a
changed cell and on the cells within a micron and a row of it are destroyed,
so that the router is free to reach the pins around new cells. In this round
the neighbours' clock nets were freed too, ``repair_design`` had no slew
margin, and drivers were sized inside the same loop as the buffers were
added; run 15 describes the later changes::

    eco: clock slew, 5 drivers sized up, 10 buffers added
    [INFO RSZ-0046] Found 1003 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 180 hold buffers.
    eco: 1213 cells changed, 9386 beside them, 15568 nets to route again
    [INFO DRT-0199]   Number of violations = 14449.
    [INFO DRT-0199]   Number of violations = 1031.
    [INFO DRT-0199]   Number of violations = 621.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Two earlier starts stopped at once on ``EST-0104`` (inconsistent parasitics
state), because a driver was moved by odb and fillers were removed after the
placement estimate was made; neither is done there any more. Freeing the
neighbours' nets rerouted about 40% of the slice, which is why routing took
most of two hours. The router did not stop on DRT-1231 in this round.
``RSZ-0032`` counts only the last pass of hold repair: the layout holds 1,196
new hold buffers.

Results
-------

=======================================  ==============  ===============
figure                                   run 12          ECO (run 14)
=======================================  ==============  ===============
setup WNS at SS (sign-off)               +5.7 ps         +8.1 ps
hold WNS at FF (sign-off)                -13.9 ps, 23    +4.2 ps
data pins over 320 ps at SS              5, 376.7 ps     1, 343.8 ps
clock pins over 60 ps, SS / FF           29 / 21         0 / 0
worst clock pin slew, SS / FF            86.4 / 80.2 ps  56.6 / 51.2 ps
router markers                           0               0
placed cells                             36,071          37,278
=======================================  ==============  ===============

The clock slew figures come from ``scripts/clock_slew.sh`` with the final
report's SPEF of each layout (``6_final.spef``), in func and shift mode alike.

Open
----

One pin is still over the slew limit. A second round on this layout (run 15)
met DRT-1231, ended with 647 router markers and was discarded, so this
layout is the slice's ECO result.
