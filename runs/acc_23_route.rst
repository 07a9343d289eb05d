Top with the long runs of slices 1, 2 and 3 cut in the strips
==============================================================

Run acc_23 took the top from acc_22's synthesis (the same RTL and views) to
GDS in ``build/acc23`` with 6 threads (8 for detailed routing), at the flow
files of commit ``a4b0fc8``. It differs from acc_22 in:

- the results of slices 1 and 3 run along the north and south strips to the
  top and bottom quarters of the west edge (``pins.tcl``), with their port
  buffers beside their pins again;
- ``strip_repeaters.tcl`` cuts every two-pin run of 200 um or more of those
  results, and of slice 2's side buses by the south strip, into pieces of at
  most 170 um: 134 BUFx12f on slice 1's results, 200 on slice 3's and 158 on
  slice 2's 99 runs, 492 in all;
- M2 and M3 get no global-route capacity in the channels.

Global routing
--------------

The first two global routes overflowed where the results turn out of the
strips: with the strips' M2 kept to 40% of its tracks, 1,145 (M4 860, M6 284,
in the south strip under slice 2); with 70%, 315 (the north-west corner, the
top of the vertical channel and the notch's west face). With the strips' M2
at its stock capacity the third had no overflow, and that is the committed
hook. A slew estimate at global route (the layers' capacitance raised by 35%
for a full channel's coupling; 428 on acc_19, whose sign-off found 444) counted
216 pins over the limit, against 358 for acc_22.

Results
-------

=======================================  ===================  ===================
figure (flow's final report)             acc_22               acc_23
=======================================  ===================  ===================
router markers                           0                    0
slow setup                               -45.7 ps             -149.9 ps
                                                              (TNS -1,087.8 ps)
fast setup                               +63.6 ps             -20.1 ps
fast hold                                +5.5 ps              +10.9 ps
pins over the slew limit at SS           361 (sign-off)       144
=======================================  ===================  ===================

Cutting the runs took acc_23's slew misses from 361 to 144 pins, but the
results of slice 1 now miss setup by up to 149.9 ps. On the worst path,
``res1_result[15]``, the slice pin drives 103.4 fF to its one repeater
(``strip_repeater_110``, in the north strip at x = 85 um as planned) through
460 um of wire (M4 180, M5 151, M6 72, M7 56 um) where the planned way was
about 180 um, and the repeater's stage takes 524 ps. The result
leaves the slice pin at 883.8 ps and must reach the port by 1,377.7 ps (the
top's registers' clock at 742.7 ps, plus the period, less 35 ps of
uncertainty and the 450 ps budget outside), so the top has 494 ps for the
run; the 460 um piece and the port buffer took 643 ps. The lengths fit a way
down the vertical channel, west along the horizontal one, up the west strip
and back east along the north strip, round the top of the vertical channel,
where the second global route had overflowed; the route itself was not drawn
and traced in this session.
acc_22 stays the top of record.

Sign-off, stopped
-----------------

``signoff run signoff/remora_acc.toml -D top=build/acc23 -j 6 --out
build/signoff/remora_acc_23`` ran for 9 minutes and was stopped before its
DRC, LVS, IR and mutant checks, once acc_23 was known not to be the top of
record. What it judged:

=========================  ==================================================
check                      acc_23
=========================  ==================================================
slew, SS                   144 pins over 320 ps, worst 1.425 ns at
                           ``strip_repeater_486/A``
capacitance                ``u_punt_fifo/_1286_/Y`` 23.87 fF against 23.04 fF
setup, func SS             -3.6 ps, ``u_slice2/punt_data[8]`` into the merge
output setup, func         -151.6 ps at SS (14 endpoints), -76.1 ps at TT,
                           -21.0 ps at FF, all slice 1's results
clock slew, TT             65.4 ps at ``u_punt_fifo/count[6]`` (limit 60 ps),
                           2 pins
=========================  ==================================================
