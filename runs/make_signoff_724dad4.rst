make signoff from a clean checkout of commit 724dad4
====================================================

How it was run
--------------

A fresh clone of commit ``724dad4``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_RECORD=--record`` from 03:36 on 2026-12-27 to 09:19 on the same day (20,569 s in
all). It built the slice from synthesis to GDS with the tree step's driver
copies of ``5f8f9e1``, ran the threshold-voltage ECO stage (``make eco-vt``)
on it, wrote the slice's views, built the top to GDS on them, judged both
levels with ``signoff``, and ran the floorplan checks, the own checks and flat
timing. ``--record`` wrote each level's figures to ``runs/signoff.csv`` of
that clone, which is committed with this record. For its first two and a half
hours, scratch work on the ECO stage (two slice sign-offs of 4 jobs, an ECO
stage at 4 threads and views; see Margins) shared the machine, which is why the slice's stages took about 1.6 times as long as in the run of
``67e134c``; ``make handoff`` ran in a second clone of ``724dad4`` once the
top's sign-off had ended.

Commit ``724dad4`` differs from ``67e134c``, the last clean run, in the tree
step's driver copies (``5f8f9e1``) and in records. At the same thread count
the slice's databases up to detailed placement have the same checksums in the
flow's logs as in the run of ``67e134c`` (``3_5_place_dp`` ``9c8ef3e0``); from
the tree step on they differ (``4_1_cts`` ``5877218a`` against ``3d35b003``).

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    3 min 32 s     the counter wrap run
signoff-slice-layout       PASS    125 min 52 s   the slice to GDS, the ECO stage, its views
signoff-slice              PASS    25 min 57 s    the slice's sign-off, beside the next step
signoff-acc-layout         PASS    95 min 3 s     top synthesis to GDS on the slice's views
signoff-acc                PASS    88 min 39 s    the top's sign-off (DRC most of it)
signoff-floorplans         PASS    7 s            both levels' floorplan checks
signoff-own-checks         PASS    12 min 43 s    reset simulation, scan shift, SLVT share, clock
                                                  slew, withdrawn macro
signoff-flat-timing        PASS    16 min 53 s    both levels flat, func and shift, SS and FF
=========================  ======  =============  ==============================================

``make signoff`` ended with exit status 0: every step passed.

The slice
---------

SIGNOFF PASS, 28 checks (lock, placement, size, structure, grid, design,
equivalence, LVS, crossings, electrical, parasitics, corners, slack, routing,
coverage, bench, exceptions, constrained, clocks, SDC, power, macros, IR drop,
RTL, gate-level simulation, DRC, mutants, goals). The tree step copied the
drivers of the same three clock nets as in the scratch trials: the stage-8
gated clock's ``clknet_2_1_0`` (7 of its 13 buffer loads), the bucket clock's
``clknet_1_1`` (7 of 15) and the gated clock of ``g_entry[1]`` of the output
store (4 of 8). The ECO stage found 38 endpoints within 8 ps of setup on the
flow's SPEF, one of them between registers, and swapped the 11 cells of that
policer path from LVT to SLVT; no wire changed (flow's SPEF: setup -3.39 ps
before, -0.81 ps after, on ``res_ready`` paths that the stage leaves alone).

Sign-off figures: setup +5.7 ps at SS (``res_ready`` to
``u_output_store.res_desc[49]``), output setup +52.6 ps; hold +2.6 ps at FF
(``stage5_op_index[7]`` to the read enable of policer bank 4), +12.3 ps at SS;
clock slew 43.2 ps; port skew 28.6 ps at SS, 24.7 ps at TT, 22.9 ps at FF;
clock arrival at the registers 294.1 ps at SS (1.5 ps earlier than in the run
of ``67e134c``), 222.9 ps at TT and 182.3 ps at FF; no slew or capacitance pin
over (worst 282 ps, 16.3 fF); IR drop 0.95% VDD and 0.91% VSS; power 73.2 mW at
TT on the workload; DRC clean, 0 router violations; mutants 29 of 30 and 19
of 20. 27,050 synthesized cells, cell area 4,909.3 um², wire 249,606 um.

The top
-------

SIGNOFF PASS, 29 checks (``levels`` passes on the slice's verdict). The tree
step read the slice registers' mean latency as 296.2 ps from the slice's slow
view (297.2 ps in the run of ``67e134c``) and padded and trimmed as in that
run (16 buffers at slice pins, 21 delay buffers ahead of the register tree).
Setup +34.5 ps at SS (``res1_ready`` into slice 1); output setup +131.3 ps at
SS; hold +8.3 ps at func FF (the punt queue's write pointer into its SRAM)
and +6.7 ps at shift FF (``scan_in[33]`` into the reset synchronizer); port
skew 53.3 ps at SS at ``u_gate_desc1`` against the 56 ps limit, 39.1 ps at
TT, 34.7 ps at FF; clock slew 34.9 ps; no slew or capacitance pin over (worst
283.6 ps and 18.9 fF); DRC and LVS clean; IR drop 1.52% VDD and 1.26% VSS;
power 305.7 mW at TT on the workload; clock arrival at the registers 717.7,
540.3 and 435.2 ps at SS, TT and FF; mutants 30 of 30 and 19 of 20. 5,513
synthesized cells, cell area 2,166.4 um², wire 531,175 um, bounding box
652.32 x 326.16 um (212,761 um²).

Own checks and flat timing
--------------------------

Every own check passes. Clock slew with sign-off's parasitics: every clock
pin of the slice within 60 ps in both modes at both corners, worst 50.1 ps at
SS (``clkbuf_leaf_12_u_policer.clk_stage9/A``) and 42.0 ps at FF
(``u_policer.stage6_written[45]/CLK``); the stage-8 net that failed in the run
of ``67e134c`` (69.3 ps) is no longer the worst. The top's clock slew is
reported only, since its SDC sets no clock-path limit: 67.3 ps at SS at
``clkbuf_leaf_5_clk/A``, 62.5 ps at FF. Reset simulation (RTL and both final
netlists), scan shift (8 chains of the slice, 36 of the top), SLVT share (5.2%
and 13.1%) and the withdrawn macro pass.

Flat timing (both levels' sign-off netlists and parasitics):

=====  ======  ===============================================================
mode   corner  result
=====  ======  ===============================================================
func   SS      passes: setup +12.9 ps at ``u_slice1/u_output_store.res_desc[49]``,
               hold +18.4 ps
func   FF      passes: setup +187.0 ps, hold +2.6 ps at the read enable of
               ``u_slice1``'s policer bank 4
shift  SS      passes: hold +15.7 ps at ``u_reset_control/u_core_sync/stage2_n``
shift  FF      passes: hold +2.6 ps, the same pin as func FF
=====  ======  ===============================================================

Hand-off
--------

``make handoff`` in a second clone of ``724dad4`` on this run's databases and
sign-off parasitics (the slice's part once the slice's sign-off had ended,
the top's once the top's had): 12 views a level, and its load-back check
passed 22 of 22 (388 s). ``make acc-image-routed`` in that clone drew the
routed picture that the README shows.

Margins
-------

The thinnest margins that pass: slice hold +2.6 ps at FF (inside the slice
and in flat timing alike), top port skew 2.7 ps under its limit at SS, slice
setup +5.7 ps at SS on ``res_ready``. The ECO stage left that ``res_ready``
path alone, since it takes only register-to-register paths.

That is a weakness, seen in the second scratch layout of the driver-copy step
(the committed step, routed at 5 threads; run record "make signoff from a
clean checkout of commit 67e134c", last section). There the stage swapped 14
cells on the two register-to-register paths within 8 ps and left 40 input
paths; the flow's SPEF read setup -6.81 ps before and after it. The slice's
sign-off on that result (``signoff run`` of the slice, 4 jobs, beside this
run) read SIGNOFF FAIL on ``slack`` alone: setup -0.46 ps at SS, ``res_ready``
to ``u_output_store.res_desc[67]``, through two BUFx2, a NOR2x1, the
fanout-53 BUFx10 of the load enables and an LVT ``OR3x1`` of 153 ps; the
other 27 checks passed. In this run the same kind of path passed by 5.7 ps,
so the verdict of a layout rests on where routing leaves that path.
