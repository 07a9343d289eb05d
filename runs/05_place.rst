Placement with sizable scan flops
=================================

The slice at ``e8a90d7`` went through ``make synth floorplan place place-report`` with scan flops that
the resizer may size. This is the current placed database of the slice
(``build/remora_slice/base/results/3_place.odb``). Setup is met at the slow corner with OCV and 35 ps of
uncertainty, well inside the 56 ps that placement may miss by.

Lines from ``logs/3_place_report.log``::

   timing slow setup: worst slack 47.6 ps, tns 0.0 ps
   timing slow hold: worst slack 10.4 ps, tns 0.0 ps
   timing fast setup: worst slack 171.1 ps, tns 0.0 ps
   timing fast hold: worst slack -0.5 ps, tns -1.2 ps
   cells 27667 (flops 5975, SLVT 6.1%), taps and endcaps 4079, macros 12
   area: cells 4318 um2, macros 6086 um2, core 20661 um2, utilization 50.4%
   Total          2069719        427540           20.66%             0 /  0 /  0

``repair_design`` sized 35 scan flops up (10 SDFHx2, 10 SDFHx3, 15 SDFHx4).

Worst paths at the slow corner
------------------------------

========================================  ==============================  ========  ===========================
startpoint                                endpoint                        slack     logic
========================================  ==============================  ========  ===========================
u_punt_queue.punt_data[34]                punt_data[34] (output)          47.6 ps   QN, inverter, two buffers
u_punt_queue.punt_data[25]                punt_data[25] (output)          52.5 ps   same
u_table_port.rbk_valid                    rbk_valid (output)              67.2 ps   same
punt_ready (input)                        u_punt_queue.punt_data[37]/D    70.7 ps   load enable of the beat
u_policer.stage8_committed_exponent[3]    u_policer.stage9_candidate[23]  160.7 ps  refill of a forwarded state
bank 0 rdata_out[57]                      u_policer.stage7_state[57]      556.4 ps  bank read to register
========================================  ==============================  ========  ===========================

The twenty worst paths are all port paths of the punt queue and the table port, against the slice's
own budgets of 784 ps outside for outputs and 600 ps for ``punt_ready``. The worst register to
register path is the policer's refill selection from stage 8 to stage 9. No path points at the RTL.

Layout and congestion
---------------------

The macros stand as planned (``doc/images/remora_slice_placed.png`` in commit ``9b906c4``, a picture of the
first floorplan that ``doc/images`` no longer holds): the bucket tables face the
compare channel with the configuration macros under them, the banks face each other across the
policer channel, and the output store fills the north-west. A global route that was not kept found no
overflow, with 20.7% of the M2 to M6 resources used (M3 the most, at 27%).

==========================  ========  ========
figure                      run 04    run 05
==========================  ========  ========
setup worst slack, SS       28.0 ps   47.6 ps
setup TNS, SS               0         0
hold worst slack, FF        -0.6 ps   -0.5 ps
standard cells              27698     27667
cell area (with taps)       4320 um2  4318 um2
utilization                 50.4%     50.4%
global route overflow       0         0
==========================  ========  ========

Run times with 6 threads: synthesis 1 min 55 s, floorplan 1 min 48 s, placement 9 min 48 s (global
placement 4 min 52 s), report about 1 min. ``make check-floorplan`` passed all 53 checks, with eight chains of
746 and 747 flops. ``make check-withdrawn`` passed. A sign-off early run on this database, with a
scratch configuration that held the SDC to the slice's own budgets, gave PARTIAL with lock, placement,
exceptions, constrained and sdc passed.

Open: hold at the fast corner (-0.5 ps before the tree), the clock tree, routing and everything after.
The allowance of 12% for growth up to the finished layout is still an estimate.
