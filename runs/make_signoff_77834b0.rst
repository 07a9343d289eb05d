make signoff from a clean checkout of commit 77834b0
====================================================

How it was run
--------------

A fresh clone of commit ``69940ff``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_RECORD=--record`` from 17:02 on 2026-12-26. Its slice step built the
slice from synthesis to GDS (79 min) and then failed on its last recipe line:
the message of the ECO round's fallback held a comma inside a ``$(if)``, which
split the function, so that the shell met an unterminated quote. The views
were not written, and the top's step began on the placement-estimate views;
it was stopped, and the top's folder and the sign-off outputs were removed.
Commit ``77834b0`` mends that line (a shell ``if``) and changes nothing else.
The clone was moved to ``77834b0`` and ``make signoff`` with the same settings
ran again from 18:28: make found the slice's layout up to date (the slice
flow's inputs are the same at both commits) and went on with the slice's views
and every later step. ``--record`` wrote each level's figures to
``runs/signoff.csv`` of that clone, which is committed with this record.
Beside it ran the routing of acc_39 (5 threads, to 18:15), the slice trials of
the run record "Ready-input budget, clock split and finer trim", the
threshold-voltage ECO below, and a clean-clone CI run.

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    2 min 15 s     the counter wrap run
signoff-slice-layout       PASS    2 min 12 s     the slice's views (its layout: 79 min, 69940ff)
signoff-slice              FAIL    16 min 0 s     the slice's sign-off, beside the next step
signoff-acc-layout         PASS    63 min 41 s    top synthesis to GDS on the slice's views
signoff-acc                FAIL    60 min 46 s    the top's sign-off (DRC 61 min of it)
signoff-floorplans         PASS    4 s            both levels' floorplan checks
signoff-own-checks         FAIL    7 min 56 s     reset simulation, scan shift, SLVT share, clock
                                                  slew, withdrawn macro
signoff-flat-timing        FAIL    10 min 31 s    both levels flat, func and shift, SS and FF
=========================  ======  =============  ==============================================

In all 8,845 s (2 h 27 min) for the second command, from 18:28 to 20:56, and
79 min for the slice's layout before it.

The slice
---------

SIGNOFF FAIL, 27 checks pass (DRC, LVS, routing, IR drop 0.95% VDD and
0.91% VSS, power 73.2 mW at TT on the workload, electrical, clocks with clock
slew 33.7 ps and port skew 35.9 ps, crossings, equivalence, RTL match,
gate-level simulation, coverage, mutants 29 of 30 and 19 of 20, goals);
``slack`` fails on setup alone: -1.7 ps at SS on one endpoint, from
``u_policer.stage9_length[1]`` to ``u_policer.read_data[41]``. Hold +0.07 ps
at FF. 27,050 synthesized cells (5,975 flip-flops), 34,964 placed, cell area
4,908.6 um², wire 248,543 um. The views' mean register clock latency is
295.6 ps at SS.

The ready inputs' new budget (700 ps, ``7b826fd``) holds in sign-off: the
``res_ready`` paths pass. The flow's own final report read -5.17 ps on
``res_ready`` to ``u_output_store.count[3]`` and -1.71 ps on the policer path;
global route's report had read -34.4 ps on the policer path, after its repair
had stood at +2.4 ps within the step. The tree step's split found one clock
net over 50 ps in its estimate (``clknet_leaf_9_clk``, two of four pins) and
buffered it; the policer's stage-7 net, over the bound in the tree of
``8dc8f8e``, stayed under it in this tree.

The top
-------

SIGNOFF FAIL, 28 checks pass; ``levels`` fails on the slice's verdict alone.
Setup +35.4 ps at SS (``res1_ready`` into slice 1, -23.7 ps in the clean run
of ``8dc8f8e``); hold +5.5 ps (shift FF, ``scan_in[33]`` into the reset
synchronizer; +10.0 ps func FF); port skew 55.9 ps at SS at ``u_gate_desc1``
against the 56 ps limit (62.3 ps before), 40.8 ps at TT, 34.7 ps at FF; clock
slew 34.9 ps; no slew or capacitance pin over (worst 285 ps, 18.7 fF); DRC and
LVS clean; IR drop 1.52% VDD and 1.27% VSS; power 305.7 mW at TT on the
workload; 5,513 synthesized cells (1,067 flip-flops), cell area 2,166.1 um²,
wire 531,162 um; mutants 30 of 30 and 19 of 20.

The tree step's log (placement estimate, after the trim): slices +0.3 to
+5.0 ps from their targets (+25.6 to +31.5 ps after the registers' 740.0 ps),
gates -2.5 to +6.9 ps from theirs. ``u_gate_desc1``'s last chain piece became
a BUFx8. Global route's estimate: setup -25.2 ps (-57.1 ps before).

Own checks and flat timing
--------------------------

The own checks fail on the slice's clock slew alone: 5 pins over 60 ps at SS,
worst 69.3 ps (68.4 ps at FF), leaf-buffer inputs of the policer's stage-8
gated clock, which read 45 to 48.5 ps in the tree step's estimate, under the
split's 50 ps bound. Reset simulation (RTL and both final netlists), scan
shift (8 chains of the slice, 36 of the top), SLVT share (5.2% and 13.0%) and
the withdrawn macro pass. The top's clock slew is reported only: 67.1 ps worst
at SS.

Flat timing (both levels' sign-off netlists and parasitics):

=====  ======  ===============================================================
mode   corner  result
=====  ======  ===============================================================
func   SS      setup -1.7 ps at ``u_slice0/u_policer.read_data[41]`` (4
               endpoints, one in each slice, -6.8 ps in all), the slice's own
               miss; hold +15.9 ps
func   FF      passes: setup +191.4 ps, hold +1.5 ps
shift  SS      passes: hold +13.8 ps at ``u_reset_control/u_core_sync/stage2_n``
               (-2.5 ps in the clean run of ``8dc8f8e``)
shift  FF      passes: hold +1.5 ps
=====  ======  ===============================================================

The threshold-voltage ECO stage
-------------------------------

Commit ``3612640`` adds ``make eco-vt`` (``flow/scripts/eco_vt.tcl``) and runs
it in ``make signoff`` after the slice's layout. In a scratch clone of
``3612640`` with a copy of this run's slice: 51 endpoints within 8 ps of setup
on the flow's SPEF, one of them between registers (the policer path; the other
50 are ``res_ready`` paths, which sign-off passes and which the stage leaves,
since they shape the views); 11 cells of that path swapped from LVT to SLVT,
no swap refused for hold, no wire changed. The views written from the result
equal this run's, apart from their headers, so the top stays laid out and
timed on the same views. The slice's sign-off on it (``--record``, 5 jobs):
SIGNOFF PASS, 27 checks, setup +6.3 ps at SS, hold +0.07 ps at FF (``lock``
not applicable in that clone, which has no locked limits beside it).

The same steps then ran on it in that clone: the top's layout of this run was
copied, its GDS merged again with the ECO's slice GDS (``do-gds``), the slice's
sign-off above placed where the top's ``levels`` check reads it, and the
top's full sign-off run (``--record``, 5 jobs): SIGNOFF PASS, 28 checks
(``lock`` not applicable there), with this run's figures (setup +35.4 ps,
hold +5.5 ps, port skew 55.9 ps, DRC and LVS clean on the merged GDS, IR drop
1.52%, 305.7 mW). The floorplan checks pass; flat timing passes in both modes
at both corners (func SS setup +8.9 ps at ``u_slice3/u_output_store.res_desc[50]``,
hold +15.9 ps; func FF hold +1.5 ps; shift SS hold +13.8 ps; shift FF hold
+1.5 ps); the own checks fail on the slice's clock slew as above (the swap
changes no clock cell). This is not a clean-checkout run: the next one, with
the stage in ``make signoff``, is what can sign the block off.
