Sign-off of the acc_19 top on the slice of run 13
=================================================

``signoff run signoff/remora_acc.toml -j 6 --out build/signoff/remora_acc_r13
-D slice_views=... -D slice_layout=...`` judged the acc_19 top against the
views and GDS of the slice's first ECO round (run 13), with which the top was
placed, clocked and routed. The two ``-D`` entries point the configuration's
``[vars]`` at a copy of those files, since the slice's third ECO round was
rewriting its own while this ran. It took 57 minutes, most of it DRC, and is
the first run at the top whose DRC finished::

    SIGNOFF FAIL remora_acc (not signed off): 22 passed; failed: crossings, routing, power, record; open: ir, slack, electrical, levels

========== ===================================================================
check      result
========== ===================================================================
drc        PASS, 0 markers in judged rules, 337 of 1,682 windows
lvs        PASS
routing    pass; only the pending row of the two notch markers failed, as
           it matched nothing (the row was then removed)
crossings  pass; likewise the pending row of chain 35's lockup latch
power      pass; 308.3 mW at TT on the workload, which now runs reg_clk at
           10 ns; likewise the pending row of the period
ir         5.53% on VDD and 5.67% on VSS, at most 2% (see below)
slack      setup at SS -118.7 ps (output ``res3_desc[25]`` from slice 3) and
           -24.1 ps (``u_gate_punt`` to slice 2's ``punt_ready``); output
           setup at TT -22.8 ps; hold passes (+10.4 ps worst)
electrical 525 pins over the slew limit at SS (worst 1.287 ns), 1 pin over
           its capacitance limit (``u_punt_fifo/_1284_/Y``, 23.78 fF against
           23.04)
levels     open: the slice's own run of record was run 16, OPEN
record     error: ``runs/signoff.csv`` had no row for the top
others     PASS: lock, size, structure, design, equiv, parasitics, corners,
           grid, rtl, bench, clocks, constrained, exceptions, placement,
           sdc, macros, coverage, gatesim, mutants, goals
========== ===================================================================

Figures: 8,143 placed cells of the top's own, 1,133.9 um2, wire 347,630 um
(M2 41,872, M3 81,354, M4 95,639, M5 66,271, M6 42,206, M7 20,288 um), clock
skew 130.5 ps, port skew 23.0 ps, clock slew 34.8 ps, 106,147 cells over all
levels. Lines 100% and branches 99.7% covered; mutants 100% and 95% of the
control draws.

IR drop
-------

With the workload's period right, the drop was judged for the first time at
the top. Sign-off's run of the grid analysis draws each slice's power
(74.1 mW, about 106 mA) at one node of the slice, and reads the worst drop
there: 38.7 mV at ``u_slice0`` on VDD and 39.7 mV at ``u_slice3`` on VSS. The
top's own cells read at most 2.7% (18.9 mV), in the south strip under slice 2
and the north strip over slice 0. The grid under the bumps, M7 straps of
0.544 um at a 10.8 um pitch over the slices and M8 and M9 straps of 1.6 um at
the same pitch, was sized for the top's own cells and has not been sized for
four slices of 74 mW each. The limit shared out between the levels gives the
top 2%, so both the grid over the slices and the strips' feed need work.
