Sign-off of the routed top
==========================

Two runs of ``signoff run signoff/remora_acc.toml -j 6`` judged the acc_17
top, with the ECO's slice GDS and views. The first found three faults of the
flow, which were mended in the finishing stage before the second run.

First run
---------

::

    FAIL  placement    3 of 4 items passed, 72 s
            fail taps: 193.97 um (at most 30), from FILLER_21_10591 at (572.454, 6.21) to a tap; 19877 cells are too far
    FAIL  parasitics   0 of 3 items passed, 97 s
            fail SS: 16 of 10107 loaded nets have no or partial parasitics (unrouted or open?): scan_chain_in_33, ...
    ERROR power        0 of 1 items passed, 548 s
            error run: the parasitics do not fit the layout (instance scan_buf_in\[33\]:Y not found)

The quadrant rows come back after the tap cell step, so their fill had no
tap. ``quadrant_rows.tcl`` now puts a tap every 40 um in each restored row
(715 taps). The eight scan port buffers were named ``scan_buf_in[32]`` and
so on, with brackets that the SPEF and the netlist spell differently.
``scan_stitch.tcl`` now names them ``scan_buf_in_32``, and for this database
a one-off script renamed them in ``5_2_route.odb`` before fill and the final
stage were run again. The first run was stopped during DRC to make room for
the second.

Second run
----------

==============  ===========  ================================================
check           first run    second run
==============  ===========  ================================================
placement       FAIL         PASS
parasitics      FAIL         PASS
power, ir       ERROR        FAIL, ERROR (workload runs reg_clk at 2 ns)
slack           FAIL         open: output setup -146.0 ps SS, -46.6 ps TT;
                             setup -25.5 ps SS at u_slice2/punt_ready
electrical      FAIL         open: 570 pins over the slew limit, 1 over cap
routing         FAIL         open: 2 M2 markers at the notch
crossings       FAIL         open: lockup latch after a synchronizer stage
gatesim         FAIL         open: slice RTL assertion at 1000 ps
hold, clocks    PASS         PASS
lvs, equiv      PASS         PASS
==============  ===========  ================================================

Hold passed at every corner and mode. The open items stand in
``signoff/pending`` with their figures.

Not checked
-----------

DRC, levels, goals and record had not reported when this record was
written, and the verdict of the second run is not recorded here.

Third run, without DRC
----------------------

After the two runs above, ``signoff run signoff/remora_acc.toml -j 8 --only``
with every layout and timing check but DRC (and without the bench, coverage
and mutants, which CI runs) took 10 minutes::

    SIGNOFF FAIL remora_acc (not signed off): 15 passed; failed: rtl, levels; open: crossings, routing, power, ir, slack, electrical

``rtl`` failed to elaborate the RTL: the slice's ``reset_seen`` flag, added
for the gate-level runs, was declared only outside synthesis while the
checks that read it were not. That was mended in the RTL before this record
was committed, and the check was not run again. ``levels`` fails because the
slice's own run is not a pass and its RTL changed since. ``gatesim`` was run
alone on the changed RTL and passed 24 of 24 runs; its pending row was
removed. Setup, slew, capacitance, routing, crossings and power stand as in
the second run. Hold passed at every corner (+4.6 ps worst).
