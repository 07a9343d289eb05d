make signoff from a clean checkout of commit b6f0425
====================================================

How it was run
--------------

A fresh clone of commit ``b6f0425``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` from 22:21 on 2026-12-28 to 04:00 on 2026-12-29
(about 20,300 s). The commit adds to ``f971fed`` the hold uncertainty at the
slice's macro clock pins for the hold repair at global route, and the split of
the top's port gate clock chain pieces longer than 72 um. No ECO round ran
(``ECO_ROUNDS=0``). The machine was slower than in the run of ``f971fed``: the
slice's layout took 109 minutes against 72, on the same steps.

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    2 min 51 s     the counter wrap run
signoff-slice-layout       PASS    109 min 22 s   the slice to GDS, the threshold-voltage stage,
                                                  its views
signoff-slice              FAIL    26 min 8 s     the slice's sign-off, beside the next step
signoff-acc-layout         PASS    109 min 25 s   the top to GDS
signoff-acc                FAIL    94 min 54 s    the top's sign-off: slack, electrical, levels
signoff-floorplans         PASS    6 s            both floorplan checks
signoff-own-checks         PASS    8 min 42 s     every own check
signoff-flat-timing        FAIL    13 min 15 s    setup -4.1 ps at slice 2's descriptor input
=========================  ======  =============  ==============================================

The slice
---------

The placement and the tree step came out the same as in the run of
``f971fed`` (2,030 hold buffers at the tree step). Global route copied the
driver of one clock net and left one pin at 55.5 ps (``delaybuf_17_clk/A``),
as before. With 18 ps of hold uncertainty at the 20 macro clock pins, its hold
repair added 488 buffers (393 in the run of ``f971fed``) and ended at +9.91
ps on its estimate. Detailed routing ended with no violation. The
threshold-voltage stage found the slice at setup +4.00 ps and hold +6.49 ps on
the flow's SPEF, swapped 18 cells to SLVT and left setup at +8.37 ps, with no
data pin over 290 ps.

SIGNOFF FAIL, 26 checks passed, 7 did not apply, and ``slack`` failed on hold at FF
in both modes:

.. code-block:: text

   hold/func/FF  -0.001113 ns (at least 0), desc_data[126] to u_input.stage1_descriptor[126]$_DFF_P_/D;
                 3 of 13065 endpoints miss, by 0.001504 ns in all

The three endpoints are descriptor inputs (``desc_data[126]`` -1.1 ps,
``desc_data[25]`` -0.3 ps, ``desc_data[92]`` -0.1 ps). Each path is the
port, its input buffer and the input register. The macro inputs that missed in
the run of ``f971fed`` now pass.

Sign-off times the inputs against the register nearest the mean clock arrival
at the one corner that it has loaded, here ``u_table_port.row[46]`` (202.3 ps
early at FF, against a mean of 216.6 ps). The flow has both corners loaded and
picks ``u_policer.stage8_committed_exponent[3]``. A session with the routed
slice, sign-off's parasitics and the two corners read +6.7 ps at FF for
``desc_data[126]``. On the same reference register, global route's estimate
read +20.1 ps, so the estimate was 13.4 ps too hopeful there: it makes the
port net and both clock branches slower than extraction does, and the
reference's branch more so. Over the 185 input endpoints that global route's
hold report listed, sign-off read 7.4 to 30.5 ps less than global route (15.4
ps on average), and among the twelve worst 13.7 to 21.2 ps less.

=======================  ================  ================  ==============
figure                   run of f971fed    run of b6f0425    limit
=======================  ================  ================  ==============
setup at SS              +11.5 ps          +30.2 ps          0
hold at FF               -2.4 ps           -1.1 ps           0
clock-pin slew at TT     36.2 ps           36.9 ps           60 ps
data-pin slew            318.6 ps at FF    273.9 ps at SS    320 ps
port skew at SS          51.2 ps           51.4 ps           56 ps
IR drop                  0.95%             0.95%             1%
power at TT              73.5 mW           73.5 mW           none
=======================  ================  ================  ==============

Setup at SS is at ``punt_ready`` to ``u_punt_queue.read_pointer[3]``. DRC
and LVS are clean, and mutants read 29 of 30 and 19 of 20, as before.

The top
-------

The top laid out with no stop. SIGNOFF FAIL, 25 checks passed, and
``slack``, ``electrical`` and ``levels`` (the slice's verdict) failed. DRC and
LVS are clean, port skew 45.3 ps at SS, clock slew 19.1 ps at TT, IR drop
1.02%, 306.0 mW at TT, mutants 30 of 30 and 19 of 20. The two misses of its
own, which the flow's final report (``6_report.log``) shows too:

.. code-block:: text

   func SS setup  -0.004926 ns  desc2_data[17] to u_slice2/desc_data[17]
   max slew       repeater_1148/A  0.320000  0.349868  -0.029868 (VIOLATED)    (SS; 342.7 ps at FF)

Hold was +7.0 ps at FF (``u_reg_target/access_address[2]`` to
``u_punt_fifo/skid_data[103]/SI``) and +27.9 ps at SS.

``repeater_1148`` ends a piece of 201 um on the closing run of a port gate:
``branch_136`` at (369.36, 1.35) um drives it at (375.03, 202.23) um. The
run's way goes north from the branch buffer's centre at about x = 370.1 um,
along the east strip, whose rows span 363.2 to 371.5 um there. The repeater
step takes a point as in the rows only 1 um inside their west end and 2 um
inside their east end, so no point of that way was in the rows, and the cut
that should have stood about 100 um up was skipped.

Slice 2's descriptor input, +11.4 ps in the run of ``f971fed`` and +2.9 ps in
the trial of the split chains, now misses by 4.9 ps: the way of
``desc2_data[17]`` is the longest descriptor way, to the far slice.



Own checks and flat timing
--------------------------

The own checks pass: reset simulations of the RTL and both final netlists,
scan shift (8 chains of 747 to 748 flip-flops in the slice, 36 at the top),
SLVT share (5.7% and 11.3%), and clock slew with sign-off's parasitics (slice
worst 57.6 ps at SS at ``delaybuf_17_clk/A``, top worst 50.4 ps at SS at
``clkbuf_u_slice0_1/A``, limit 60 ps). The top's clock pin that failed in the
run of ``f971fed`` passes with the split chain pieces.

Flat timing fails in func mode at SS on the top's miss, and passes at FF and
in shift mode:

.. code-block:: text

   flat_timing: FAIL setup slack -4.1 ps at u_slice2/u_input.stage1_descriptor[17]$_DFF_P_/D
   func FF:   hold +6.5 ps at u_slice0/u_policer.stage9_payload[48]$_DFF_P_/D
   shift SS:  hold +0.1 ps at u_punt_fifo/punt_data[1]$_DFF_P_/SI
   shift FF:  hold +6.5 ps

The slice's three input hold misses do not show in flat timing, where the top
drives the inputs through its repeaters. The shift-mode hold at SS of +0.1 ps
at the punt queue's scan input is a thin margin.

What follows
------------

The slice's hold repair at global route now takes the registers behind the
data inputs (171 clock pins here) with 23 ps of hold uncertainty, the ready
inputs left out. From this run's tree step, in a scratch copy at 5 threads,
the repair added 573 hold buffers (488 in the run), and global route's
estimate then read the worst twelve descriptor inputs at +25.2 to +61.8 ps
(+14.0 to +22.5 ps before), against the drift of up to 21.2 ps seen here.
``desc_data[17]`` read +35.4 ps before and gets no buffer. That copy was still
in detailed routing when the session ended, so no routed figure exists.

The repeater step now cuts, where the way has no point with rows, at the
nearest point with rows within 10 um of the way. A scratch placement of the
top with it, from this run's floorplan at 4 threads, placed 3,631 repeaters
(3,617 in the run), and its longest piece between two top cells was 127.7 um,
against 209.0 um (``branch_136`` to ``repeater_1148``) in the run's global
placement. That copy was stopped after global placement, so it has no slew
figure.

The top's setup at slice 2's descriptor input is not mended.
