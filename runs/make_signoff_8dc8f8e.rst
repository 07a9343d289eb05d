make signoff from a clean checkout of commit 8dc8f8e
====================================================

How it was run
--------------

A fresh clone of commit ``8dc8f8e``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=8 ACC_CORES=8 SIGNOFF_JOBS=6
SIGNOFF_RECORD=--record`` from 11:28 on 2026-12-26, every step from synthesis
of both levels on. No slice ECO round ran (``ECO_ROUNDS`` is 0 by default).
``--record`` wrote each level's figures to ``runs/signoff.csv`` of that
clone, so the check ``record`` is not applicable in this run; the file is
committed with this record. Beside it ran, for part of the time, the routing
of acc_37 (7 threads), one clean-clone CI run, and the trial ECO round below.

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    2 min 11 s     the counter wrap run
signoff-slice-layout       PASS    89 min 17 s    slice synthesis to GDS, views at three corners
signoff-slice              FAIL    16 min 39 s    the slice's sign-off, beside the next step
signoff-acc-layout         PASS    61 min 20 s    top synthesis to GDS on the slice's views
signoff-acc                FAIL    66 min 25 s    the top's sign-off (DRC 66 min of it)
signoff-floorplans         PASS    4 s            both levels' floorplan checks
signoff-own-checks         FAIL    9 min 12 s     reset simulation, scan shift, SLVT share, clock
                                                  slew, withdrawn macro
signoff-flat-timing        FAIL    14 min 36 s     both levels flat, func and shift, SS and FF
=========================  ======  =============  ==============================================

In all 14,585 s (4 h 3 min), from 11:28 to 15:31.

The slice
---------

SIGNOFF FAIL, 27 checks pass (DRC, LVS, routing, IR drop 0.95%, power
73.2 mW at TT on the workload, electrical, clocks, crossings, equivalence,
RTL match, gate-level simulation, coverage, mutants 29 of 30 and 19 of 20,
goals); ``slack`` fails on setup alone: -2.4 ps at SS on two endpoints, from
``res_ready`` to ``u_output_store.res_desc[75]`` and ``[76]`` (3.7 ps in all).
Hold +1.8 ps at FF (+12.0 ps at SS). The slew pins of the clean run of
``0324ad1`` are gone (``04dd671``'s 15% margin): ``electrical`` passes. Cell
area 4,901.9 um², 34,873 placed cells, wire 248,468 um. The views' mean
register clock latency is 296.6 ps at SS, 225.8 ps at TT and 185.5 ps at FF.

The failing path counts from ``res_ready``'s budget (650 ps after the mean
clock arrival, since ``0324ad1``), through an OR2, a BUFx5 with 46 loads and a
BUFx2 with 22 loads (124 ps, slew 157 ps), into the output store's entry
registers. The flow's own final report, on the same parasitics, read -0.39 ps
there; global route's estimate and its repair had it passing, and the slice
flow repairs with no setup margin and runs no repair after detailed routing.
The committed ECO stage (``make eco``, which ``make signoff`` runs with
``ECO_ROUNDS=1``) repairs setup to a 12 ps margin on sign-off's parasitics; it
was not part of this run.

The top
-------

SIGNOFF FAIL, 26 checks pass: DRC and LVS clean, routing, IR drop 1.52% VDD
and 1.26% VSS (feed points under the bumps), power 305.4 mW at TT on the
workload, electrical (no slew or capacitance pin over; worst slew 290 ps at
``repeater_1114/A``, worst load 18.1 fF), crossings, equivalence, RTL match,
gate-level simulation, coverage, mutants 30 of 30 and 19 of 20, goals. Hold
passes (+3.5 ps; +8.3 ps func FF). 5,513 synthesized cells (1,067 flip-flops;
the punt merge's 18 constant record bits are gone), cell area 2,157.2 um²,
wire 531,310 um. Three checks fail:

- ``slack``: setup -23.7 ps at SS from ``res1_ready`` to ``u_slice1/res_ready``
  (2 endpoints, 41.7 ps in all). The slice's view asks for the 2.4 ps that
  the slice misses inside, and the trim left slice 1 clocked 1.4 ps ahead of
  the registers' mean (nominal arrivals on sign-off's parasitics: registers'
  mean 711.0 ps; slices +12.3, -1.4, +5.6 and +10.9 ps). In acc_37, with
  slice 1 23 ps after the mean and the slice of the clean run of ``0324ad1``,
  this input passed by 9.0 ps.
- ``clocks``: port skew 62.3 ps at SS at ``u_gate_desc1`` (656.9 ps judged,
  against a mean of 719.2 ps; 1 of 139 port registers over 56 ps); 44.6 ps at
  TT and 36.9 ps at FF pass. The tree step left that gate 11.9 ps ahead of its
  target, where one more BUFx2 would have put it further off on the other
  side, and routing moved it 15 ps earlier still. Clock slew 38.2 ps.
- ``levels``: the slice's verdict.

The 79 slew pins of the clean run of ``0324ad1`` are gone: the punt merge
writes the constant bits itself (``57ff624``), and the scan-enable tree keeps
its buffers (the largest net has 46 loads).

The tree step's log (placement estimate, after the trim): slices +10.2 to
+15.4 ps against the registers' 740.0 ps (targets +6.9 to +16.1 ps), gates
+3.0 to +27.9 ps (within -11.9 to +11.3 ps of their targets).

Own checks and flat timing
--------------------------

The own checks fail on the slice's clock slew alone: 18 pins over 60 ps at SS,
worst 83.2 ps (81.5 ps at FF), all leaf-buffer inputs of the policer's stage-7
gated clock (sign-off's own clock-slew figure, at TT and at register pins, is
35.0 ps). The clean run of ``0324ad1`` passed this check at 52.3 ps; the trial
ECO round below found the same nets over 55 ps and buffered them. Reset
simulation (RTL and both final netlists), scan shift (8 chains of the slice,
36 of the top), SLVT share (5.2% and 14.3%) and the withdrawn macro pass. The
top's clock slew has no limit in its constraints and is reported only: 67.7 ps
worst at SS.

Flat timing (both levels' sign-off netlists and parasitics):

=====  ======  ===============================================================
mode   corner  result
=====  ======  ===============================================================
func   SS      setup -24.2 ps at ``u_slice1/u_output_store.res_desc[75]``
               (44 endpoints, -620.5 ps in all), the ``res_ready`` path of the
               slice's row, counted here from the block's mean; hold +17.9 ps
func   FF      passes: setup +190.6 ps, hold +1.8 ps
shift  SS      hold -2.5 ps at ``u_reset_control/u_core_sync/stage2_n/SI``
               (one endpoint), setup passes
shift  FF      passes: hold +1.8 ps
=====  ======  ===============================================================

A trial ECO round
-----------------

``make eco`` (the committed stage, 6 threads) on a copy of this run's routed
slice, in a scratch clone of ``8dc8f8e``, changed 1,108 cells (258 output
port buffers sized to BUFx12f, one driver sized up, two clock-slew buffers on
the stage-7 nets, estimate corrections on 70 clock pins) and rerouted 14,768
nets. Its detailed routing stood at 1,291 violations after its second pass when
it was stopped, 1 h 55 min after the round began (13:11 to 15:06), so that the
sign-off runs had the cores; it gave no layout.


