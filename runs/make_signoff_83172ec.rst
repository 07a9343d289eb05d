make signoff from a clean checkout of commit 83172ec
====================================================

How it was run
--------------

A fresh clone of commit ``83172ec``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=5
SIGNOFF_ACC_JOBS=12 SIGNOFF_RECORD=--record`` from 14:34 to 17:12 on
2026-12-29 (9,480 s). The commit adds to ``b6f0425`` the 23 ps of hold
uncertainty at the registers behind the slice's data inputs for the hold
repair at global route, the repeater cut at the nearest point with rows, a
setup margin of 20 ps for the top's timing repair, and an empty
``signoff/pending``. No ECO round ran (``ECO_ROUNDS=0``).

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    1 min 31 s     the counter wrap run
signoff-slice-layout       PASS    54 min 47 s    the slice to GDS, the threshold-voltage stage,
                                                  its views
signoff-slice              PASS    14 min 33 s    the slice's sign-off, beside the next step
signoff-acc-layout         PASS    61 min 1 s     the top to GDS
signoff-acc                FAIL    27 min 48 s    the top's sign-off: slack
signoff-floorplans         PASS    3 s            both floorplan checks
signoff-own-checks         PASS    5 min 29 s     every own check
signoff-flat-timing        FAIL    7 min 21 s     setup -1.8 ps at slice 2's descriptor input
=========================  ======  =============  ==============================================

The slice
---------

Global route's hold repair, with the 171 registers behind the data inputs at
23 ps of hold uncertainty, added 573 buffers and ended at +6.74 ps of hold on
its estimate. The threshold-voltage stage swapped 11 cells to SLVT and left
setup at +12.39 ps on the flow's SPEF. SIGNOFF PASS, 27 checks passed and 7
did not apply:

=======================  ================  ================  ==============
figure                   run of b6f0425    run of 83172ec    limit
=======================  ================  ================  ==============
setup at SS              +30.2 ps          +12.4 ps          0
hold at FF               -1.1 ps           +3.6 ps           0
worst descriptor hold    -1.1 ps           +5.0 ps           0
clock-pin slew at TT     36.9 ps           36.9 ps           60 ps
data-pin slew            273.9 ps at SS    281.5 ps at SS    320 ps
port skew at SS          51.4 ps           51.2 ps           56 ps
IR drop                  0.95%             0.95%             1%
power at TT              73.5 mW           73.5 mW           none
=======================  ================  ================  ==============

Setup at SS is at ``u_policer.stage9_length[1]`` to
``u_policer.read_data[7]``, hold at FF at the scan input of
``u_input.stage1_descriptor[84]``, and the worst descriptor input's hold at
``desc_data[0]``. DRC and LVS are clean, and mutants read 29 of 30 and 19 of
20.

The top
-------

The repeater step placed 3,631 repeaters on 1,458 runs, and the top's data
slew now passes (worst 273.3 ps at SS at ``u_punt_merge/_323_/B2``). With
the 20 ps margin the repair at global route swapped 556 cells to SLVT, most of
them repeaters on the descriptor ways. SIGNOFF FAIL on ``slack`` alone, 27
checks passed:

.. code-block:: text

   fail setup/func/SS: -0.003366 ns (at least 0), desc2_data[92] to u_slice2/desc_data[92];
        1 of 2940 endpoints miss, by 0.003366 ns in all

The way of ``desc2_data[92]`` takes 272 ps from the port to the slice pin,
through its SLVT port buffer and four SLVT repeaters, like its neighbours. The
slice's timing view asks for 50 ps more at that pin than at the next worst
descriptor inputs (setup time +147.6 ps against +195 to +202 ps). In the
slice, the path from ``desc_data[92]`` runs through three hold buffers, the
port's BUFx2 (``input652``) on a 16.5 fF wire, with 112 ps of slew, and a
fourth hold buffer: 178 ps at SS, 50 ps of slack within the slice's own
784 ps budget, and +45.4 ps of hold at FF, the most of any descriptor input.
The next worst top endpoint is ``desc2_data[34]`` at +16.4 ps. The flow's
final report read the same endpoint at +1.7 ps: it has no OCV derating.

Hold +8.4 ps at FF (``rp_wdata[0]``), port skew 55.1 ps at SS at
``u_gate_desc1`` (limit 56 ps), clock slew 27.4 ps at TT, IR drop 0.80%,
306.0 mW at TT; DRC and LVS clean, mutants 30 of 30 and 19 of 20.

Own checks and flat timing
--------------------------

The own checks pass: reset simulations, scan shift (8 chains in the slice, 36
at the top), SLVT share (5.7% and 14.0%), and clock slew with sign-off's
parasitics (slice worst 57.3 ps at SS at ``delaybuf_17_clk/A``, top 51.1 ps
at SS). Flat timing fails in func mode at SS on the same input:

.. code-block:: text

   flat_timing: FAIL setup slack -1.8 ps at u_slice2/u_input.stage1_descriptor[92]$_DFF_P_/D
   func FF:   hold +3.6 ps at u_slice0/u_input.stage1_descriptor[84]$_DFF_P_/SI
   shift SS:  hold +8.3 ps;  shift FF: hold +3.6 ps

What followed
-------------

Global route's setup and hold repair in the slice now take the registers
behind the descriptor inputs with 70 ps more setup uncertainty, so that no
descriptor input uses more than the rest of the slice's budget less 70 ps.
From this run's tree step, in a scratch copy at 4 threads, the setup repair
found 18 endpoints within that margin (8 before), removed 8 buffers and
resized 17 cells, and ended at +0.16 ps against it; the hold repair then added
571 buffers (573), and the worst estimates stayed at +2.84 ps of setup and
+6.74 ps of hold.

The top's port skew of 55.1 ps against 56 ps is a thin margin.
