Slice ECO, second round
=======================

``make eco ECO_SOURCE=build/remora_slice/base_eco ECO_HOLD_MARGIN=10`` took the layout of run 13 through the
ECO once more, with 6 threads, to mend the last pin over the slew limit and to leave more hold margin at the
fast corner. It ran from 18:02 to 20:48 and its layout was discarded, because its route ended with 647
markers. The files of run 13 were copied back into ``build/remora_slice/base_eco``, so runs 14 and 16 and the
slice views judge the layout of run 13.

Lines from ``logs/6_eco.log`` and ``logs/6_report.log`` of the round::

   eco: clkbuf_3_0__f_u_punt_queue.g_entry[5].u_entry_gate.gated_clk from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0046] Found 216 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 220 hold buffers.
   eco: 223 cells changed, 2479 beside them, 4520 nets to route again
   [INFO DRT-0199]   Number of violations = 6874.
   [INFO DRT-0199]   Number of violations = 647.
   [ERROR DRT-1231] Pin u_output_store.g_entry\[9\].descriptor\[9\]$_DFF_P_/D does not have access point
   eco: routing again with the wires of stage1_descriptor\[9\] destroyed
   [INFO DRT-0199]   Number of violations = 7516.
   [INFO DRT-0199]   Number of violations = 1301.
   [INFO DRT-0199]   Number of violations = 1107.
   [INFO DRT-0199]   Number of violations = 663.
   [INFO DRT-0199]   Number of violations = 647.
   _32916_/B                             320.00  343.19  -23.19 (VIOLATED)

Cause
-----

DRT-1231 came back in the third pass of the router, on the D pin of an output store register, although the
nets of every cell beside the 223 changed ones had been freed. Freeing the neighbours therefore does not
prevent it. Its cause was not found: in the ECO of run 12, which stopped the same way, the failing register had
no changed cell within 5 um, and its net had not been touched.

The script then destroyed the wires of that net and called ``detailed_route`` again in the same session. The
router repeated pin access and track assignment and routed the slice again, but from its fifth pass to its
64th it read exactly 647 markers, the count at the moment it had stopped, and those passes took no time, so no
worker held a marker. The route was written with the 647 markers in ``reports/6_eco_drc.rpt`` (310 metal
spacing, 199 recheck, 72 end-of-line keep-out, 39 shorts). Whether they are real was not checked, and the
layout was not used.

The slew pin was not mended either. ``_32916_/B`` was one of the five pins over the limit before the ECO
(331.1 ps in run 11), and ``repair_design`` does not count it among its violations, with or without the 10%
slew margin. Its net runs 27 um from an SDFHx1 output and read 343.8 ps after run 13 and 343.2 ps after this
round.

Fix
---

``flow/scripts/eco.tcl`` no longer routes again in the same session. On DRT-1231 it stops, prints the net of
the failing pin, and the next run frees that net too when it is listed in ``ECO_REROUTE_NETS``. A route that
ends with markers now stops the run before ``6_1_fill.odb`` is written, so a further round can no longer
replace a good layout with a bad one. A name in ``ECO_REROUTE_NETS`` that the slice does not have stops the
run, which a trial in scratch showed three minutes in; the other two paths have not run yet.

Two changes of this round stay. The first start of the round stopped on EST-0104 right after the clock slew
step had resized its one driver, so drivers are now sized before the placement estimate is made and the SPEF
read again. The neighbours' clock nets are no longer freed, because rerouting them moves clock arrivals after
hold was repaired. Run 13 repaired hold to 12 ps and came out at 4.2 ps.

==================================  ====================  ==========================
figure (final report, ORFS SPEF)    run 13, kept          second round, discarded
==================================  ====================  ==========================
setup WNS at SS                     +11.3 ps              +11.3 ps
hold WNS at FF                      +4.2 ps               +9.2 ps
hold WNS at SS                      +24.1 ps              +24.3 ps
data pins over 320 ps at SS         1, 343.8 ps           1, 343.2 ps
router markers                      0                     647
cells (no taps or fill)             37,278                37,500
hold buffers added by the round     1,196                 220
==================================  ====================  ==========================

The round took 2 h 46 min: 5 min of repair, 65 min of routing up to the stop, and 90 min for the second
route of the same session, then the final report and the GDS.

Open
----

The slew pin stands in ``signoff/pending``. The fast-corner hold margin stays at 4.2 ps, which flat timing
inside the top also reads. The stop on DRT-1231, a route with ``ECO_REROUTE_NETS`` set and the marker check
have not been exercised.
