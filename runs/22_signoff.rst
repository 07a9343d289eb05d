Sign-off of the slice's fourth ECO layout
=========================================

``signoff run signoff/remora_slice.toml -j 14 --record`` judged the layout of
the fourth ECO round (run 21) in 12 minutes (02:54 to 03:06)::

    SIGNOFF PASS remora_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The pending list held no slice row. Every check ran: lock, placement, size,
structure, grid, design, crossings, equiv, parasitics, electrical (13 of 13),
corners, slack (36 of 36), coverage, bench, macros, lvs, exceptions,
constrained, clocks, sdc, gatesim (24 of 24), power, rtl, routing, drc,
mutants and ir.

=====================  =========  =========
corner                 setup      hold
=====================  =========  =========
SS                     +16.4 ps   +26.2 ps
TT                     +94.5 ps   +15.1 ps
FF                     +127.8 ps  +6.4 ps
=====================  =========  =========

Power 73.4 mW on the workload at TT, IR drop 0.95% against the slice's 1%,
no DRC marker in the judged rules and no router marker, LVS clean. 37,432
placed cells, 5,131.3 um2 of cells, 54.9% utilization. Clock slew 49.4 ps,
clock skew 104.9 ps, latency 393.6 ps, port skew 40.4 ps. Lines and branches
100% covered; mutants 96.7% and 95% of the control draws (the draw of runs
14 and 16, with survivors 12 and 105 explained in ``tb/README.rst``).
``--record`` wrote these figures to ``runs/signoff.csv``.

The views were written again from this layout (``make views``, one session a
corner) while the run was going. The top was not placed or judged again on
them: its records acc_19 to acc_21 rest on the views of runs 13 and 19.

The project's clock slew check on this layout, with the run's SPEF of each
corner (``scripts/clock_slew.sh``, func and shift mode), passes: 8,865 clock
pins, worst 55.0 ps at the slow corner (``u_punt_queue.record_key[4]``) and
47.4 ps at the fast one, against the SDC's 60 ps.
