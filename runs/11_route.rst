Routing and finishing the slice
===============================

The clock tree of run 10 went through ``make route final`` on M2 to M6: global routing with repair, detailed
routing, fill, the final report with the SPEF read for each corner, and the GDS. The run decided how timing
is repaired at global route.

Lines from ``logs/5_1_grt.log``, ``logs/5_2_route.log`` and ``logs/6_report.log``::

   [INFO RSZ-0046] Found 1501 endpoints with hold violations.
         690 |       0 |    1167 |            0 |    +0.8% | -11.358 | -85.398 | stage4_rows[167]$_DFF_P_/SI
         930 |       0 |    1370 |            0 |    +0.9% | -11.358 | -85.398 | stage4_rows[167]$_DFF_P_/SI
   Total          2069542        486476           23.51%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 11863.
   [INFO DRT-0199]   Number of violations = 0.
   timing fast hold: worst slack -13.9 ps, tns -87.5 ps

Cause
-----

With global route parasitics the clock arrivals moved, and 1501 endpoints missed hold with the 10 ps margin.
The stock repair of this step fixed most of them by pass 690 and then went on inserting hold buffers with no
change in slack, about 20 passes a minute, because the endpoints left, scan inputs of the bucket registers
(``stage4_rows``), could not be mended by a buffer at a time. A bound by ``-max_iterations`` did not stop it.

Fix
---

The stock repair of the step is switched off (``SKIP_INCREMENTAL_REPAIR``) and ``flow/scripts/grt_repair.tcl``
runs the same sequence, with setup repaired first and hold repair stopped after 750 passes. It inserted 1832
hold buffers and ended at -11.4 ps of hold at ``stage4_rows[167]/SI``.

==============================  ==================  ==================  ==================
figure                          after CTS           global route        final (SPEF)
==============================  ==================  ==================  ==================
setup worst slack, slow         +24.3 ps            +6.7 ps             +2.5 ps
setup worst slack, fast         +168.4 ps           (not read)          +135.7 ps
hold worst slack, slow          +12.4 ps            (not read)          +21.2 ps
hold worst slack, fast          +6.7 ps             -11.4 ps            -13.9 ps
hold TNS, fast                  0                   (not read)          -87.5 ps
register clock arrival, slow    305 to 431 ps       369 to 493 ps       335 to 461 ps
register clock arrival, fast    186 to 272 ps       229 to 329 ps       207 to 305 ps
global route overflow           (none)              0                   (none)
router violations               (none)              (none)              0
cells (no taps or fill)         34208               36071               36071
buffers                         8047                9910                9910
utilization                     53.4%               54.1%               53.6% (no taps)
==============================  ==================  ==================  ==================

Arrivals include the macros' clock pins, which are the latest at every stage. Global routing used 23.5% of the
M2 to M6 resources, M3 the most at 31%. Detailed routing needed four passes over the whole slice (11863,
1294, 941 and 29 markers) before it ended clean, with 279552 um of wire and 357534 vias.

Run times with 6 threads: global route 19 min (pin access 4 min, repair 11 min), detailed route 1 h 34 min,
final report 6 min. The routed picture is ``doc/images/remora_slice_routed.png`` as of commit ``8b41aec``; that
file now shows a later layout.

Open after this run: hold at the fast corner (23 endpoints, -13.9 ps worst, scan inputs between gated
domains), clock slew over 60 ps at 29 pins at the slow corner (worst 86.4 ps at the state bank 3's write
clock), and five data pins over the Liberty limit of 320 ps (worst 376.7 ps at
``lookup_context[1][136]/D``). The ECO stage (``make eco``) is written but was not run.
