Threshold-voltage ECO stage on paths from input ports
====================================================

Why
---

The ECO stage (``flow/scripts/eco_vt.tcl``) swaps LVT cells to SLVT only on
register-to-register paths. In the run of ``67e134c`` and in the clean run of
``724dad4`` (release 1.1) that sufficed, but sign-off's worst setup path in
both was an input path, ``res_ready`` into the output store's load enables, with 6.3 and
5.7 ps to spare; the flow's own SPEF reads those paths a few ps worse (-5.17
and -0.81 ps after the stage), so the stage saw them and left them alone.

In the second scratch layout of the driver-copy step (the committed step of
``5f8f9e1``, routed at 5 threads; run record "make signoff from a clean
checkout of commit 67e134c", last section; and run record "make signoff from
a clean checkout of commit 724dad4", Margins), the stage swapped 14 cells on the
two register-to-register paths within 8 ps and left 40 input paths. The
slice's sign-off on that result (``signoff run`` of the slice, 4 jobs) read
SIGNOFF FAIL on ``slack`` alone: setup -0.46 ps at SS, ``res_ready`` to
``u_output_store.res_desc[67]``, through ``hold6250`` and ``input663``
(BUFx2), ``_34649_`` (NOR2x1), the fanout-53 ``place4257`` (BUFx10) and an
``OR3x1`` of 153 ps; the other 27 checks passed.

Change
------

``ECO_VT_INPUTS=1`` (``make eco-vt`` and ``make signoff``) makes the stage
also take paths that start at an input port and end at a register. It is off
by default, so ``make signoff`` builds what the run of release 1.1 built. A
path to an output port is still left alone, since its clock-to-output arcs
set the top's hold at the slice's outputs. A swap on an input path shortens
the setup arc of the slice's view and lengthens its hold arc. In ``make
signoff`` the views are written after this stage, so the top is laid out and
judged with them; the slice's own hold is guarded as before (a swap is
undone if the worst hold at FF falls below the lower of its value before and
3 ps).

Trials
------

Trial 1, on that same scratch slice (the layout before the stage), ``make eco-vt
SLICE_ECO=build/remora_slice/base_eco2 NUM_CORES=4`` with the changed stage:
42 endpoints within 8 ps, all ending at registers; 76 cells to SLVT in one
round, none undone for hold; flow's SPEF setup -6.81 ps before and +8.33 ps
after, hold 3.08 ps unchanged. ``signoff run`` of the slice on the result (4
jobs): SIGNOFF PASS, 28 checks (``lock`` not applicable in the scratch
clone), setup +14.7 ps at SS, hold +3.1 ps at FF, power 73.2 mW.

Views written from both results at the fast and slow corners (same script and
SDC) differ at ``res_ready`` alone among the inputs: its setup arc falls from
48.8 and 47.9 ps to 20.1 and 21.4 ps at SS (rise, fall), and its hold arc
grows from 101.5 and 117.9 ps to 104.3 and 120.9 ps at FF. The outputs'
clock-to-output arcs move by 0.1 ps. In the run of ``67e134c`` the top's hold
at FF was +10.0 ps (func) and +5.5 ps (shift) at other endpoints, and flat
timing's worst hold through a slice's ``res_ready`` pin was +18.5 ps (shift
FF, slice 0), so 3 ps more of hold arc there leaves it positive; that is
reasoned from those figures, not measured on a top built with such views.

Trial 2, on the routed slice of the clean run of ``724dad4`` (before its ECO
stage): ``make eco-vt ECO_VT_INPUTS=1`` in a scratch clone, 6 threads. 38
endpoints within 8 ps, all taken; 62 cells to SLVT in one round, none undone
for hold; flow's SPEF setup -3.39 ps before and +10.22 ps after, hold 2.56 ps
unchanged (the default stage in that run: 11 cells, -0.81 ps after).
``signoff run`` of the slice on the result (8 jobs): SIGNOFF PASS, 28 checks
(``lock`` not applicable in the scratch clone), setup +16.8 ps at SS (now
``punt_ready`` to ``u_punt_queue.count[1]``; +5.7 ps with the default stage),
hold +2.6 ps at FF (the same path as with the default stage), power 73.2 mW.
Flat timing (``make flat-timing FLAT_MODES="func shift"``, 3 threads) on that
slice's sign-off netlist and parasitics with the top of the clean run of
``724dad4``, whose layout was built on the default stage's views: all four
pass; func SS setup +23.2 ps (+12.9 ps with the default stage), func FF and
shift FF hold +2.6 ps and shift SS hold +15.7 ps (unchanged). Hold through
the slices' ``res_ready`` pins fell by 3.7 to 4.0 ps, worst +19.4 ps (slice
0, +23.1 ps with the default stage). This judges the changed slice in the
old top; the top's own sign-off with views from the changed stage was not
run.

No top has been laid out on views from the stage with ``ECO_VT_INPUTS=1``,
and no clean-checkout run has used it.
