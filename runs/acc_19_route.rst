Top routed with its channel runs on M4 to M7
============================================

Run acc_19 took the top from synthesis to GDS at commit ``93e4d06`` with 4
to 8 threads. It differs from acc_17 in four flow changes, each made for a
fault that acc_17 or its sign-off showed:

- ``grt_layers.tcl`` leaves M2 and M3 a tenth of their tracks in the two
  channels (``CHANNEL_LOW_LAYER_ADJUSTMENT`` 0.9), so that the global router
  lays the long runs on M4 to M7;
- ``port_cells.tcl`` gives a channel run whose top driver is neither a
  buffer, an AND2 nor an inverter a BUFx12f beside that driver (2 runs here,
  among them slice 2's ``punt_ready`` from a NOR2x1 in the punt merge);
- ``scan_stitch.tcl`` puts a flip-flop that is no synchronizer's first stage
  ahead of chain 35's lockup latch: ``u_reg_reset_core_sync/stage2_n`` now
  feeds it;
- the quadrant's restored rows get taps, and the scan port buffers have
  bracket-free names (both mended after acc_17 and first run from scratch
  here).

The clock tree and global route ran in a folder of their own, as a trial
from the same placement, and were then taken over as the run's own stages;
detailed routing, fill and the final report ran in ``build/remora_acc``.
Placement, the clock tree, global and detailed routing used the slice views
of the first ECO round (run 13), whose output ports are driven by BUFx2; the
slice's third ECO round (run 19) was still routing.

Layers in the channels
----------------------

A trial from acc_17's clock tree database showed the effect of the region
adjustment alone, at global route with no repair (demand in global-route
units):

=========  ==========  ==========================
layer      acc_17      adjustment 0.9 on M2, M3
=========  ==========  ==========================
M2         135,382     69,909
M3         179,832     137,631
M4         127,040     169,827
M5         72,222      119,172
M6         49,271      75,517
M7         20,148      34,830
overflow   0           0
=========  ==========  ==========================

A second trial that also made 30% of the nets critical for the router's
resistance-aware mode changed the demand on each layer by under 3% and was not
kept. In the routed acc_19 layout, wires crossing four cuts (counted from the
DEF):

=======================  ===========================  ==========================
cut                      acc_17                       acc_19
=======================  ===========================  ==========================
horizontal channel,      M2 109, M4 133, M6 95        M2 22, M4 155, M6 70
x = 250 um
vertical channel,        M3 96, M5 73, M7 23          M3 6, M5 47, M7 27
y = 100 um
strip at the notch's     M3 69, M5 32, M7 42          M3 95, M5 41, M7 6
west face, y = 220 um
west strip, y = 100 um   M3 98, M5 55, M7 8           M3 86, M5 33, M7 10
=======================  ===========================  ==========================

The strips keep their M2 and M3 for the port buffers' pins, and their runs
still use M3.

Stages
------

=====================  ===========  ===========  ========  =======  ==========
stage                  setup, slow  hold, fast   overflow  markers  time
=====================  ===========  ===========  ========  =======  ==========
placement                                                           5 min
clock tree             -0.8 ps      +13.7 ps                        4 min
global route           -8.3 ps      +15.0 ps     0                  14 min
detailed route                                             0        28 min
final, extracted       -118.7 ps    +10.0 ps               0        4 min
=====================  ===========  ===========  ========  =======  ==========

Setup and hold at the clock tree use the placement estimate, at global route
the global route's, and in the final report the SPEF of each corner with the
slice views of run 13. The router went from 2,769 markers in its first pass to
none in its sixth; acc_17 had kept two at the notch face after 64.

The tree step put 7, 5 and 6 padding BUFx4 ahead of the clock pins of slices 1, 2
and 3, one in its first balancing and the rest for inputs that the placement
estimate judged worse off than the outputs (acc_17: seven on slice 1). The
arrivals at the slices' registers:

==============  ========  ========  ========  ========  =============
corner          u_slice0  u_slice1  u_slice2  u_slice3  top registers
==============  ========  ========  ========  ========  =============
slow            696.5 ps  801.8 ps  740.7 ps  796.2 ps  671.1 ps
fast            471.3 ps  507.4 ps  468.9 ps  509.9 ps  419.8 ps
==============  ========  ========  ========  ========  =============

Slice arrivals are the clock pin's arrival plus the view's insertion delay,
and the top figure is the mean of the top's own registers. The top has 8,143
cells of its own (1,133.9 um2, 657 of them hold cells), and its fenced region
holds 885.3 um2 of cells in its 2,456.6 um2 outside the queue keep-outs
(36.0%). ``make acc-check-floorplan`` passes 43 of 43 items on this database.

Slew on the channel runs
------------------------

With the run-13 views the final report still lists 525 pins over the 320 ps
limit at the slow corner, worst 1.287 ns at ``output1264/A``, at the far end
of runs that the slices drive with BUFx2. Runs that the top drives with a
BUFx12f or an INVx11 (driver slew 20 to 55 ps) were seen over the limit too at
global route: slice 0's descriptors reach it after about 200 um of M4, and the
table bus ``tbl_data``, which runs to all four slices, at up to 1.29 ns. A
run of about 250 um on M4 or M5 (about 20 ohm/um and 0.18 fF/um) has about
170 ps of Elmore delay on its own, and its far-end slew is over 320 ps
whatever drives it. Such runs need M6 and M7 for most of their length, or a
repeater on the way; the channels have no rows for one.
