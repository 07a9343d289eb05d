Ready-input budget, clock split and finer trim (acc_38, acc_39, ECO trial)
==========================================================================

The clean-checkout ``make signoff`` of ``8dc8f8e`` (run record "make signoff
from a clean checkout of commit 8dc8f8e") left five misses: the slice's setup
at ``res_ready`` (-2.4 ps), the top's setup at ``res1_ready`` into slice 1
(-23.7 ps), the top's port skew at ``u_gate_desc1`` (62.3 ps against 56 ps),
flat timing (func SS setup -24.2 ps on the same path, shift SS hold -2.5 ps at
``scan_in[33]``), and the own clock-slew check of the slice (18 pins up to
83.2 ps). This record gives the causes read in that run's reports and
databases, and the trials behind commits ``7b826fd`` and ``69940ff``.

The ready inputs' budget
------------------------

The slice's constraints gave ``res_ready`` and ``punt_ready`` an input delay
of 650 ps from the slice's mean clock arrival: the top's 450 ps result budget
plus 200 ps for the top's port gate and the run to the slice's pin. In the
top's sign-off at SS that run took 154.5 ps from the ``res1_ready`` port to
slice 1's pin (input buffer, port gate, driver and two repeaters), well within
the 200 ps. The miss comes from the clock: the top counts the port's budget
from the late, 5%-derated arrival of its reference register (767.5 ps at SS)
and captures in slice 1 on the early, derated arrival of a register whose
clock path shares only the clock root with it (slice 1's pin at 360.6 ps
early). Over some 700 ps of unshared clock path that costs about 70 ps, of
which the slice's own sign-off, on its 300 ps inside, counts about 30 ps.
Flat timing missed by the same amount (-24.2 ps).

Inside the slice the path was poorly built for a 650 ps budget: the pin's
BUFx2, an OR2x2 with 9 loads (126 ps of slew), a BUFx5 with 46 loads and a
BUFx2 with 22 loads, 379 ps from the pin to the output store's entry
register; the flow had stopped repairing at zero slack. ``7b826fd`` sets the
budget to 700 ps (the top's 450 ps plus 250 ps for its gate, its strip run and
the derates above), so that the slice's own repair builds that fan-out for
50 ps more. The limits allow it: they ask for at least 600 ps there.

The flat mean
-------------

The top's sign-off takes its reference from its own registers (the slices are
timing views, not registers, there): 719.2 ps at SS, midway between early and
late. Flat timing takes it from every register of the block, 23,900 of them in
the slices: its reference register stood at 682 ps (635.5 ps early, 728.4 ps
late), 37 ps ahead of the top's. Every input port's hold in flat timing then
had 37 ps less than at the top, which is where ``scan_in[33]`` into the reset
synchronizer (+33.0 ps at the top) read -2.5 ps. acc_37, whose slices stood
10 to 23 ps after the registers' mean, passed that hold by 5.2 ps. ``7b826fd``
therefore aims the slices 15 ps after the registers' mean.

The trim's step
---------------

One BUFx2 in front of a clock pin adds 20 to 27 ps, as much as the port-skew
window that sign-off leaves a gate (about -13 to +27 ps nominal around the
registers' mean). acc_38 and acc_39 ran the committed tree step on the clean
run's placement (``3_place.odb`` of ``8dc8f8e``) with that run's slice views:

- acc_38 (``7b826fd``'s first form: BUFx2 to BUFx12f tried at each step, no
  slice offset): slices within -1.5 to +0.5 ps of their targets, gates within
  -11.9 to +9.1 ps. ``u_gate_desc1`` (-11.9 ps) and ``u_gate_desc3``
  (-7.6 ps) took no buffer, since any buffer overshoots them by more.
- acc_39 (with the slice offset and the last chain piece resized within 45 ps
  of slew): slices +1.7 to +4.4 ps from their targets (+25.0 to +32.8 ps after
  the registers), gates -0.3 to +8.1 ps except ``u_gate_desc1``, still
  -11.9 ps. Global route's estimate: setup -41.4 ps (the clean run: -57.1 ps);
  hold repair put in 26 buffers at global route (28 in the clean run).

A probe on acc_39's tree resized ``u_gate_desc1``'s last chain piece, which
drives about 80 um of wire to the gate (placement estimate, SS):

=========  ============  ===========
master     gate's clock  slew at pin
=========  ============  ===========
BUFx16f    743.0 ps      40.0 ps
BUFx12f    740.6 ps      41.9 ps
BUFx10     747.3 ps      45.5 ps
BUFx8      752.4 ps      50.1 ps
BUFx6f     745.9 ps      54.3 ps
BUFx5      756.7 ps      61.9 ps
BUFx4      765.5 ps      71.8 ps
=========  ============  ===========

against a target of 754.9 ps: the 45 ps bound had excluded every useful size.
``69940ff`` allows 55 ps at SS in this estimate (the clock-pin limit is 60 ps
at TT, and the clean run's routed top read 38.2 ps at most), with BUFx16f,
BUFx12f, BUFx10, BUFx8, BUFx6f and BUFx5 tried, so that BUFx8 takes that gate
to within 2.5 ps. The insertion step tries BUFx2, BUFx4 and BUFx6f, since
every try times the whole top again (about 4 s).

The slice's clock slew
----------------------

A probe on the clean run's saved slice tree (``4_cts.odb``, placement
estimate, SS) found clock pins over 50 ps on two nets only: the 14 leaf
buffers of the policer's stage-7 gated clock on ``clknet_1_1__leaf_u_policer.clk_stage7``
(86.3 to 100.0 ps) and two clock-gate pins on ``clknet_leaf_9_clk`` (52.4 and
52.8 ps), the nets that the own check found over 60 ps after routing. Both
drivers were BUFx24 already, so the tree step's upsizing had left them. The
split that ``7b826fd`` adds to the tree step, run on that tree, put one BUFx24
among the pins of each net; no clock pin was then over 48.5 ps.

The ECO round
-------------

The committed ECO stage, with ``ECO_PORT_BUFFER`` empty and a hold margin of
3 ps, on a copy of the clean run's routed slice (scratch clone of
``7b826fd``'s working tree): 2 clock-slew buffers, 1 data driver sized up,
setup repair (1 buffer removed, 3 cells swapped in threshold), 28 hold buffers;
34 cells changed and 821 nets to route again (the round of ``8dc8f8e``'s
settings: 1,108 cells and 14,769 nets). Detailed routing went from 3,323
violations to 557, 493 and 0 in its fourth pass, and then stopped on
DRT-0206 (a connectivity error on one net) after 44 minutes in all, without a
layout. ``make signoff`` keeps ``ECO_ROUNDS=0``, since the two misses that a
round would mend are now mended before routing; a round that stops leaves the
routed slice as it was and says so in the summary.
