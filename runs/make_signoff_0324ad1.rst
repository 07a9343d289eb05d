make signoff from a clean checkout of commit 0324ad1
====================================================

How it was run
--------------

A fresh clone of commit ``0324ad1``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=8 ACC_CORES=8 SIGNOFF_JOBS=6`` from
05:36 to 09:30 on 2026-12-26, every step from synthesis of both levels on.
No slice ECO round ran (``ECO_ROUNDS`` is 0 by default). Beside it ran, for
part of the time, trial runs of 4 to 6 threads and one clean-clone CI run.

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    2 min 3 s      the counter wrap run
signoff-slice-layout       PASS    83 min 38 s    slice synthesis to GDS, views at three corners
signoff-slice              FAIL    14 min 42 s    the slice's sign-off, beside the next step
signoff-acc-layout         PASS    68 min 5 s     top synthesis to GDS on the slice's views
signoff-acc                FAIL    61 min 13 s    the top's sign-off (DRC 61 min of it)
signoff-floorplans         PASS    4 s            both levels' floorplan checks
signoff-own-checks         PASS    8 min 22 s     reset simulation, scan shift, SLVT share, clock
                                                  slew, withdrawn macro
signoff-flat-timing        FAIL    10 min 4 s     both levels flat, func and shift, SS and FF
=========================  ======  =============  ==============================================

In all 14,009 s (3 h 53 min).

The slice
---------

SIGNOFF FAIL, 28 checks pass; ``electrical`` fails on slew alone: 23 pins
over 320 ps at SS (worst 344.1 ps at ``_26653_/A2``) and 31 at FF (369.6 ps),
all on one 63-load net of the policer's stage-7 compare, driven by a BUFx10
that placement's repair added. Setup +16.2 ps at SS, hold +2.3 ps at FF, cell
area 4,889 um², 73.2 mW at TT on the workload, IR drop 0.95% VDD and 0.91%
VSS, DRC and LVS clean, mutants 29 of 30 and 19 of 20. The views' mean
register clock latency is 292.9 ps at SS, 222.7 ps at TT and 182.7 ps at FF.

The flow's own final report, now on the same parasitics as sign-off, showed
the same pins (31 at its slow-corner check). Global route's estimate had put
the net under the limit, and its repair kept no margin. Commit ``04dd671``
gives the slice's repair a 15% slew margin. Run 32 took this run's clock tree
through global route with it (three nets more mended, five buffers), routed
and finished it, and a full sign-off run of that layout (in a scratch clone of
``04dd671``, where the locked limits are absent, so ``lock`` was not
applicable) gave SIGNOFF PASS: 28 checks, setup +23.7 ps at SS, hold +2.9 ps
at FF, 4,890.1 um², 73.2 mW. Run 32 is not a ``make signoff`` run.

The own clock-slew check passes on this slice: worst 52.3 ps at SS and
45.2 ps at FF, at the history gate's clock pin (run 30: ten pins over 60 ps,
worst 95.9 ps).

The top
-------

SIGNOFF FAIL, 25 checks pass (DRC, LVS, IR drop 1.42% VDD and 0.60% VSS,
power 305.6 mW at TT, crossings, equivalence, coverage, mutants 30 of 30 and
19 of 20, goals). Hold passes (+2.6 ps), so the pending row for acc_31's hold
miss fails ``slack`` as a row that covers nothing. Beyond it:

- ``slack``: setup -12.1 ps at SS from ``res1_ready`` to ``u_slice1/res_ready``
  (3 endpoints). The reference register of the port budgets is clocked at
  774 ps (late-derated), slice 1's pin at 358 ps, and its registers 293 ps
  after that on the mean.
- ``clocks`` (open): port skew 92.2 ps at SS, ``u_gate_res2`` at 632.9 ps
  against the mean of 725.1 ps, 5 of 139 port registers over 56 ps; it passes
  at TT (54.1 ps). The tree step had put this gate 40 ps ahead.
- ``electrical`` (open): 79 pins over the slew limit at SS. 25 are on the runs
  of the slices' constant punt beat bits 63:55 into the punt merge (up to
  1.332 ns), which the repeater script leaves uncut since acc_32; 54 are the
  scan-enable pins of ``u_reg_target``, one 111-load net whose BUFx24 driver
  reads 63 ps and whose pins read 351 to 385 ps.
- ``levels``: the slice's verdict is FAIL.
- ``record``: cell area (2,175.5 against 2,221.9 um²) and setup moved beyond
  the tolerance of acc_31's recorded figures.

The tree step put the registers at 732 ps and the slices at 705 to 725 ps
(placement estimate), and the gates at 692 to 745 ps. After routing the long
chains to the slices and the gates, up to 645 um of BUFx16f every 80 um, ran
faster than that estimate: global route's estimate of acc_34 had already shown
the slices 64 ps early. The setup and port-skew misses, and the flat hold
misses below, follow from it. The balance belongs at global route, on its
estimate of the chains' wires.

Flat timing
-----------

=======  ======  ===================  =====================================================
mode     corner  setup                hold
=======  ======  ===================  =====================================================
func     SS      +18.6 ps             -10.6 ps, 4 endpoints: ``punt_ready`` into the punt
                                      FIFO, ``desc1_data`` into slice 1's input register
func     FF      +190.3 ps            +1.9 ps
shift    SS      +506.1 ps            -25.6 ps, 7 endpoints, the scan link into
                                      ``u_reset_control/u_core_sync/stage1_n``
shift    FF      +660.8 ps            -4.0 ps, 4 endpoints, the same link
=======  ======  ===================  =====================================================

acc_31's flat misses are gone: the setup miss at slice 1's output enable
(-23.0 ps) passes at +18.6 ps, and the hold misses at FF on the handshake
outputs (-19.6 ps) pass. The new misses are hold into the top's own
registers, which stand after the block's mean once the slices' chains run
fast.

Own checks
----------

All pass: reset simulation of the RTL and both netlists, scan shift of 8 and
36 chains, SLVT share 5.3% (slice) and 17.4% (top), clock slew of both
levels, and the withdrawn macro.
