make signoff from a clean checkout of commit f971fed
====================================================

How it was run
--------------

A fresh clone of commit ``f971fed``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` from 15:08 to 18:31 on 2026-12-28 (12,202 s). The commit adds to
``5018764`` the top's legalization and ``request_out`` mends of top trial
acc_43, the band rule for slice clock nets at the tree step, the clock step
at global route and the data-slew pass of the threshold-voltage ECO stage (run
record "Slice clock nets within their macro band, and clock slew at global
route"). No ECO round ran (``ECO_ROUNDS=0``).

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    1 min 54 s     the counter wrap run
signoff-slice-layout       PASS    72 min 11 s    the slice to GDS, the threshold-voltage stage,
                                                  its views
signoff-slice              FAIL    20 min 22 s    the slice's sign-off, beside the next step
signoff-acc-layout         PASS    62 min 51 s    the top to GDS
signoff-acc                FAIL    52 min 29 s    the top's sign-off, failed on ``levels`` only
signoff-floorplans         PASS    4 s            both floorplan checks
signoff-own-checks         FAIL    5 min 50 s     one top clock pin at 62.7 ps
signoff-flat-timing        FAIL    8 min 3 s      the slice's hold miss, at FF in both modes
=========================  ======  =============  ==============================================

The slice
---------

The placement and the tree step came out the same as in the trials from the
clean run of ``5018764`` (hold skew -150.37 ps, 2 drivers moved, 180 band
copies, 2,030 hold buffers at the tree step). Global route found 7 clock pins
over 50 ps on one net, copied its driver once and left one pin at 55.5 ps
(``delaybuf_17_clk/A``); its hold repair added 393 buffers and reached +10.0
ps. Detailed routing ended with no violation.

SIGNOFF FAIL, 24 checks passed, ``slack``, ``clocks`` and ``electrical``
failed. ``clocks`` and ``electrical`` failed only on their pending rows, which
found nothing under them:

.. code-block:: text

   pending/slew/*  nothing fails under the pending row remora_slice:clocks:slew/*: remove the row
   pending/slew/*  nothing fails under the pending row remora_slice:electrical:slew/*: remove the row

``slack`` failed on hold at FF in both modes:

.. code-block:: text

   hold/func/FF  -0.002389 ns (at least 0), u_policer.read_data[9]$_DFFE_PP_/QN to
                 u_policer.u_banks.g_bank[5].u_bank.u_macro/wdata_in[9]; 4 of 13065 endpoints miss, by 0.005011 ns in all

The capture clock of that bank reaches ``wclk`` at 278.6 ps at FF through the
global-route copy ``clkclone_1000``, the delay buffers and ``clkbuf_macro_2``
(50.9 fF), against 188.4 ps at the launching flip-flop, and the library asks
50 ps of hold. The path carries two hold buffers. The flow's SPEF read the
same -2.39 ps in the final report and in the threshold-voltage stage, so
global route's +10.0 ps at this endpoint was 12.4 ps too hopeful.

=======================  ================  ================  ==============
figure                   run of 5018764    run of f971fed    limit
=======================  ================  ================  ==============
clock-pin slew at TT     64.8 ps (9 over)  36.2 ps           60 ps
data-pin slew            336.1 ps at SS    318.6 ps at FF    320 ps
setup at SS              +8.6 ps           +11.5 ps          0
hold at FF               +2.1 ps           -2.4 ps           0
port skew at SS          30.8 ps           51.2 ps           56 ps
IR drop                  0.95%             0.95%             1%
power at TT              73.3 mW           73.5 mW           none
=======================  ================  ================  ==============

The worst data pin is now ``place4988/A`` on a scan-enable branch (313.9 ps
at SS, 318.6 ps at FF). The threshold-voltage stage found 36 data pins over
290 ps on the flow's SPEF (``_40238_/A1``, the clean run's 336.1 ps pin, was
not among them), swapped the scan-enable buffer ``place4991`` to SLVT, and
left the rest, whose drivers it had already swapped or tried. Its log says "no driver cell to
swap" for those, which is wrong wording for a driver already tried. DRC and
LVS clean, mutants 29 of 30 and 19 of 20, as before.

The top
-------

The top laid out with no stop: the legalization hook and the register
target's synchronizer name, mended after the run of ``5018764``, held.
SIGNOFF FAIL with 27 checks passed and one failed, ``levels``, which reads the
slice's FAIL. Everything of the top's own passed:

=======================  ==========================================================
figure                   run of f971fed
=======================  ==========================================================
setup at SS              +11.4 ps, ``desc2_data[111]`` to ``u_slice2/desc_data[111]``
hold                     +7.7 ps at FF
port skew                41.6 ps at SS at ``u_gate_desc1`` (limit 56 ps)
clock slew at TT         20.5 ps
data slew                271.3 ps at ``repeater_775/A`` (limit 320 ps)
IR drop                  1.03% (limit 2%)
power at TT              305.9 mW, an estimate on the fakeram views
DRC, LVS                 clean
=======================  ==========================================================

Slice 2's descriptor input, which missed setup by 1.7 ps in top trial acc_43,
now has +11.4 ps: the slice's input flip-flops are no longer clocked late, so
the slice's hold repair put fewer buffers on that input.

Own checks and flat timing
--------------------------

The reset simulations, scan shift (8 chains of 747 to 748 flip-flops in the
slice, 36 chains at the top), SLVT share (5.7% and 11.0%), the slice's clock
slew (worst 57.1 ps at SS at ``delaybuf_17_clk/A``) and the withdrawn-macro
check pass. The top's clock slew fails at one pin:

.. code-block:: text

   clock_slew: remora_acc func slow: 1853 pins (...), worst 62.7 ps at clkbuf_u_gate_res1_1/A
   clock_slew: over the limit at 1 pins

It is the far end of the first piece of ``u_gate_res1``'s clock chain:
``clkbuf_u_gate_res1_0`` at (369.8, 67.6) um and ``clkbuf_u_gate_res1_1`` at
(376.3, 138.6) um, 78.4 um apart. The chain's 12 buffers over 668.8 um average
55.7 um a piece, but where the way runs with no rows a buffer lands up to 20 um
from its even spacing. Six first or second pieces of chains read 76.7 to 80.2
um in the final database; this one alone went over 60 ps.

Flat timing passes in func mode at SS (setup +3.7 ps at
``u_slice2/u_input.stage1_descriptor[111]``) and in shift mode at SS (hold
+2.3 ps), and fails at FF in both modes with the slice's own hold miss (-2.4
ps at ``u_slice0/u_policer.u_banks.g_bank[5].u_bank.u_macro/wdata_in[9]``, 4
endpoints, TNS -9.6 ps).

What follows
------------

``8958b36`` removed the run's stale pending rows, and ``23f2f3f`` holds the
slice's hold at the macros' inputs at global route. The trials behind it, and
those on the top's chain pieces, are in the run record "Slice clock nets within
their macro band, and clock slew at global route". No clean-checkout run has
been made of them.
