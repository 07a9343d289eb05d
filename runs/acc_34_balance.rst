Clock balance of the top against the slices (acc_33 to acc_35, run 31)
=====================================================================

acc_31's sign-off passed every port budget, yet flat timing missed setup by
23.0 ps at SS on one input of slice 1 and hold by 19.6 ps at FF on four
handshake outputs. This record gives the cause that was found and the changes
of commit ``0324ad1`` that follow from it, with the runs that showed them. The
runs below are trials on acc_31's synthesis and floorplan and on run 30's
slice; the layouts of record are those of the clean-checkout ``make signoff``
run of that commit.

The reference of the port budgets
---------------------------------

The port budgets count from the mean clock arrival at the registers. The top's
sign-off reads the slices as views, so its mean is that of the top's own
registers; flat timing sees every register of the block, and the slices hold
96% of them. A script over acc_31's signed netlists and sign-off parasitics
(flat, one corner a session) measured:

========  ====================  =====================================  ==========
corner    top registers (1076)  slices 0 to 3 (5975 each)              all
========  ====================  =====================================  ==========
SS        702.7 ps              740.9, 759.8, 746.2, 823.1 ps          764.7 ps
FF        425.7 ps              492.8, 487.0, 481.8, 512.2 ps          490.5 ps
========  ====================  =====================================  ==========

The top's registers stood 62 ps (SS) and 65 ps (FF) ahead of the block's mean,
so flat timing gave the port gates' outputs that much less hold, and the inputs
that much less setup, than the top's sign-off did. Two causes:

- The tree balanced the top's registers against each slice's pin arrival plus
  the view's latest register (347 ps at SS), where the slice's registers have
  a mean latency of 302 ps from its clock pin (run 30, measured on its routed
  database with sign-off's parasitics, ``views.tcl``).
- After that balance, each slice whose inputs had less slack than its outputs
  was padded by up to six more BUFx4 (slice 3 by five, about 140 ps). Against
  the top's own registers that gave the slice's ports time; against the mean
  over every register, which follows the slices, it gave them none.

A third finding came with the latency measurement: the flow's extraction
(``6_final.spef``) left every via at 0 ohm, since the kit's technology LEF gives
the cut layers no resistance, while sign-off's extraction counts 6.3 to
17.2 ohm a cut. With the platform's via resistance set on the cut layers before
extraction (``via_resistance.tcl``), the flow's SPEF of run 30 equals sign-off's
byte for byte past the header. Run 30's mean register latency read 302.2 ps
from either file, so this moved no figure above, but the views and final
reports of both levels now rest on the same parasitics as sign-off.

The tree's trials
-----------------

Each trial is the top's clock tree step (``cts_post.tcl``) on acc_31's
placement with the cut scan hops (19 hops, 28 pieces, 9 repeaters), on run 30's
views with the mean latency, at placement parasitics and SS.

=======  =============================================  ======================  ==========================
trial    change                                         registers / slices      result
=======  =============================================  ======================  ==========================
acc_33a  mean latency; slices padded for their inputs   766 / 722, 703, 688,    registers 41 ps late; the
         as before; registers follow the slices         784 ps                  slices 96 ps apart
acc_33b  the same                                       the same                setup -157.7 ps at global
                                                                                route, slice 2 descriptors
acc_34a  slices padded to within 10 ps of the latest    715 / 722, 729, 713,    gates' taps moved the
         first; input padding kept                      733 ps, then 791 mean   registers +50 ps; input
                                                                                padding moved all slices
acc_34b  input padding dropped; gates' chains on a      724 / 722, 729, 713,    gates 688 to 737 ps
         BUFx4 at their tap                             733 ps                  (within 35 ps)
=======  =============================================  ======================  ==========================

The arrivals at the slices' clock pins in acc_33a were read at first as if no
padding had happened, until the log showed that the input padding, which
prints only its result, had added ten of the fifteen pad buffers. acc_34b is
the committed tree; ``0324ad1`` also spreads the delay buffers over eight rows
beside the root, since legalization spread the stacked ones and moved the
registers 34 ps later than the tree had measured (acc_34b's saved tree).

At global route acc_34b read setup -71.8 ps at slice 2's descriptor inputs.
The flow's constraints keep the reference register that the tree step chose;
at global route that register stood 56 ps after the mean, and global route's
estimate put the slices' clock pins 64 ps earlier against the registers than
the placement estimate did. Sign-off chooses its reference again on the final
layout, so this figure is the flow's, not the block's; the clean-checkout run
gives the block's.

The slice's clock wires (run 31)
--------------------------------

Run 31 is run 30's placement taken through the committed clock tree step and
global route, then routed. Macro clock buffers at most 8 um from their pins,
behind a feed buffer where the leaf is farther (six of twelve macros), brought
the state banks' clock estimate from 93 to 48 ps. The estimates of the tree
step itself stayed under 55 ps at every clock pin, while the saved tree read
afresh gave 28 pins over 55 ps, up to 88 ps at the bucket's clock gate, as the
routes of run 30 had: so the check moved ahead of global route
(``grt_pre.tcl``). A first version added a BUFx24 halfway to each far pin (17
buffers); the bucket's gate and leaves then ran 20 ps late against their
neighbours, and hold repair at global route stopped at -7.9 ps on scan links
into the bucket's registers (1,271 buffers). Upsizing alone (24 drivers to
BUFx24) left hold at +9.9 ps and setup at +0.6 ps at global route (450 hold
buffers), with 18 pins still over 55 ps in the placement estimate, on nets
whose drivers are BUFx24 already.

Two more attempts on the remaining long clock wires were measured the same way
on the saved trees (placement parasitics, SS), and neither is in the flow:

- A smaller clustering diameter for the tree builder (30 and 20 um, from
  run 30's placement) gave 62 and 67 clock pins over 55 ps, up to 176 ps,
  against 28 to 29 pins and 88 ps with the flow's settings.
- Cloning the driver of each net whose loads lie more than 20 um apart, one
  clone beside each group of loads (16 clones on the clean run's tree), moved
  the long wire to the net above: 16 pins over 55 ps after, up to 170 ps at the
  leaf buffer that feeds the clock gates.

Routed, the placement estimate proved pessimistic: the slice of the
clean-checkout ``make signoff`` run of ``0324ad1`` (macro buffers near their
pins, 19 drivers upsized ahead of global route, 29 pins over 55 ps in the
placement estimate) passes the own clock-slew check on sign-off's parasitics,
worst 52.3 ps at SS and 45.2 ps at FF (the history gate's clock pin), against
95.9 ps and ten pins over 60 ps for run 30.
