Slice ECO, fourth round: setup margin
=====================================

``make eco ECO_SOURCE=build/remora_slice/base_eco ECO_HOLD_MARGIN=8
ECO_SETUP_MARGIN=12 ECO_REROUTE_NETS='stage1_descriptor\[9\]'`` took the
layout of the third round (run 19) through a fourth, with 6 threads, at
commit ``24d4861``. Its cause is run 20's one setup miss: ``punt_ready`` to
``u_punt_queue.punt_data[37]`` at -7.6 ps at the slow corner in sign-off,
-1.1 ps in the flow's own SPEF. ``repair_timing -setup`` now runs with
``ECO_SETUP_MARGIN`` (12 ps), which covers the 6.5 ps between the two
extractions. The round's log::

    worst slack max -1.05
    worst slack min 2.46
    eco: 0 output port buffers made BUFx12f_ASAP7_75t_L
    eco: _29498_/A at 311.0 ps, driver _29497_ (AOI221x1_ASAP7_75t_L) to none
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 34 hold buffers.
    worst slack max 26.85
    worst slack min 8.04
    eco: 36 cells changed, 437 beside them, 916 nets to route again

The AOI221x1 has no stronger drive in the library, and its pin stays at
311.0 ps, under the 320 ps limit. The net of the DRT-1231 stop of run 19 was
freed again, as a precaution. Although only 916 nets were freed, the
router's passes sweep the whole slice: the first took about 25 minutes, with
other runs on the machine, and ended with 2,650 markers, the second with 348.

The third pass ended with none, and the stage, started at 01:40, wrote its
GDS at 02:53 with the report.

Results
-------

The flow's final report on the new layout (``6_final.spef``, both corners):

=============  ==============  ==============
corner         run 19          run 21
=============  ==============  ==============
setup, slow    -1.1 ps         +20.9 ps
hold, slow     +19.2 ps        +19.2 ps
setup, fast    +131.8 ps       +131.7 ps
hold, fast     +2.5 ps         +6.4 ps
=============  ==============  ==============

No slew or capacitance violation; 41,511 cells as the flow counts them,
54.9% utilization. Its sign-off run (run 22) passes, and ``make views`` wrote
the views again from this layout.
