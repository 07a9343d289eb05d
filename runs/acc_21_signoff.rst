Sign-off of the acc_19 top on the slice of the third ECO round
==============================================================

After the slice's third ECO round (run 19) had written its GDS and ``make
views`` its views, the top's final report and GDS merge were run again
(``do-6_report do-gds``), so that the top's GDS holds the new slice and its
timing reads the new views. ``signoff run signoff/remora_acc.toml -j 8
--record`` then judged it in 53 minutes::

    SIGNOFF FAIL remora_acc (not signed off): 25 passed; failed: ir, levels; open: slack, electrical

The slice's own run of this layout (run 20) was stopped before it finished,
to make way for the fourth round, so no slice run of record existed while
this one ran. That makes two of its results stand for less than they say:

- ``levels`` fails, since no run of the slice has judged this slice GDS;
- ``power`` counts each slice with only what its Liberty view states
  (9.1 mW of macro power in all, against 305.5 mW in acc_20), so its
  11.8 mW, and the IR drop of 1.02% judged from it, leave the slices out.
  ``ir`` failed only because its pending row, written for acc_20's 5.67%,
  then matched nothing. acc_20's IR figures stand for this layout.

The figures that ``--record`` wrote to ``runs/signoff.csv`` for the top come
from this run, the power figure among them.

Timing with the new views
-------------------------

=============  ===================  ==================  ==================
check          acc_20 (run 13)      acc_21 (run 19)     where
=============  ===================  ==================  ==================
setup, SS      -118.7 ps            -36.4 ps            ``u_gate_punt`` to
                                                        slice 2's
                                                        ``punt_ready``
output setup,  -118.7 ps, 13 ports  -22.1 ps, 1 port    ``res3_desc[25]``
SS
output setup,  -22.8 ps             +43.0 ps
TT
hold           +10.4 ps             +10.4 ps            FF
slew, SS       525 pins,            444 pins,           channel runs
               worst 1.287 ns       worst 1.057 ns
capacitance    1 pin, 23.78 fF      1 pin, 23.78 fF     ``u_punt_fifo/_1284_/Y``
=============  ===================  ==================  ==================

The BUFx12f on every slice output took 82 ps off the worst output path and
cut the slew pins by a sixth; what is left over the slew limit is the wires'
own RC (``runs/acc_19_route.rst``). Slice 3's results leave through six
padding buffers that the tree step put ahead of its clock pin (slices 1 and 2
have seven and five), for inputs that the placement estimate judged worse off
than its outputs.

DRC (0 markers in the judged rules, 337 windows), LVS, routing, crossings,
equivalence, the bench, gate-level runs, coverage (lines 100%, branches
99.7%) and mutants (100% and 95% of the control draws) pass, as in acc_20.
Clock skew 130.5 ps, port skew 23.0 ps, clock slew 34.8 ps.
