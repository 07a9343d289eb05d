make signoff from a clean checkout of commit 67e134c
====================================================

How it was run
--------------

A fresh clone of commit ``67e134c``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_RECORD=--record`` from 21:39 on 2026-12-26 to 02:04 on 2026-12-27 (15,869 s in all). It
built the slice from synthesis to GDS, ran the threshold-voltage ECO stage
(``make eco-vt``) on it, wrote the slice's views, built the top to GDS on
them, judged both levels with ``signoff``, and ran the floorplan checks, the
own checks and flat timing. ``--record`` wrote each level's figures to
``runs/signoff.csv`` of that clone, which is committed with this record.
Beside it ran the trial of the clock-driver copies below (4 and then 5
threads), and ``make handoff`` in a second clone of ``67e134c`` once the top's
sign-off had ended.

Commit ``67e134c`` differs from ``77834b0``, the last clean run, in the ECO
stage of ``3612640`` and in records. At the same thread count the flow
repeated itself: the slice's databases up to detailed routing and every stage
of the top have the same checksums in the flow's logs as in the run of
``77834b0`` (for example ``4_1_cts`` of the slice ``3d35b003``, the top's
``5_2_route`` ``6c7a4b2d``), since the ECO stage leaves the views as they were.

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    2 min 8 s      the counter wrap run
signoff-slice-layout       PASS    76 min 36 s    the slice to GDS, the ECO stage, its views
signoff-slice              PASS    15 min 49 s    the slice's sign-off, beside the next step
signoff-acc-layout         PASS    68 min 16 s    top synthesis to GDS on the slice's views
signoff-acc                PASS    91 min 55 s    the top's sign-off (DRC most of it)
signoff-floorplans         PASS    7 s            both levels' floorplan checks
signoff-own-checks         FAIL    11 min 15 s    reset simulation, scan shift, SLVT share, clock
                                                  slew, withdrawn macro
signoff-flat-timing        PASS    14 min 12 s      both levels flat, func and shift, SS and FF
=========================  ======  =============  ==============================================

The top's sign-off took longer than in the run of ``77834b0`` (61 min) because
the trial below shared the machine.

The slice
---------

SIGNOFF PASS, 28 checks (lock, placement, size, structure, grid, design,
equivalence, LVS, crossings, electrical, parasitics, corners, slack, routing,
coverage, bench, exceptions, constrained, clocks, SDC, power, macros, IR drop,
RTL, gate-level simulation, DRC, mutants, goals). The ECO stage found 51
endpoints within 8 ps of setup on the flow's SPEF, one of them between
registers, and swapped 11 cells of that policer path from LVT to SLVT; no wire
changed. Setup +6.3 ps at SS (``res_ready`` to ``u_output_store.count[3]``;
the policer path that missed by 1.7 ps before the stage now passes), hold
+0.07 ps at FF (``desc_data[22]`` into ``u_input``), clock slew 33.7 ps, port
skew 35.9 ps at SS, IR drop 0.95% VDD and 0.91% VSS, power 73.2 mW at TT on
the workload, mutants 29 of 30 and 19 of 20. 27,050 synthesized cells, cell
area 4,908.6 um², wire 248,543 um.

The top
-------

SIGNOFF PASS, 29 checks (``levels`` passes on the slice's verdict). Setup
+35.4 ps at SS (``res1_ready`` into slice 1); output setup +127.6 ps at SS;
hold +10.0 ps at func FF and +5.5 ps at shift FF (``scan_in[33]`` into the
reset synchronizer); port skew 55.9 ps at SS at ``u_gate_desc1`` against the
56 ps limit, 40.8 ps at TT, 34.7 ps at FF; clock slew 34.9 ps; no slew or
capacitance pin over (worst 285.1 ps and 18.7 fF); DRC and LVS clean; IR drop
1.52% VDD and 1.27% VSS; power 305.7 mW at TT on the workload; clock arrival
at the registers 718.6, 541.1 and 436.0 ps at SS, TT and FF; mutants 30 of 30
and 19 of 20. 5,513 synthesized cells, cell area 2,166.1 um², wire 531,162 um,
bounding box 652.32 x 326.16 um (212,761 um²).

Own checks and flat timing
--------------------------

The own checks fail on the slice's clock slew alone: 5 pins over 60 ps, worst
69.3 ps at SS (68.4 ps at FF), the inputs of leaf buffers
``clkbuf_leaf_10`` to ``_14`` of the policer's stage-8 gated clock, on net
``clknet_2_1_0_u_policer.clk_stage8``. Reset simulation (RTL and both final
netlists), scan shift (8 chains of the slice, 36 of the top), SLVT share (5.2%
and 13.0%) and the withdrawn macro pass. The top's clock slew is reported
only: 67.1 ps worst at SS at ``clkbuf_leaf_5_clk/A``.

Flat timing (both levels' sign-off netlists and parasitics):

=====  ======  ===============================================================
mode   corner  result
=====  ======  ===============================================================
func   SS      passes: setup +8.9 ps at ``u_slice3/u_output_store.res_desc[50]``,
               hold +15.9 ps
func   FF      passes: setup +191.4 ps, hold +1.5 ps
shift  SS      passes: hold +13.8 ps at ``u_reset_control/u_core_sync/stage2_n``
shift  FF      passes: hold +1.5 ps at ``u_slice1/stage4_rows[250]``
=====  ======  ===============================================================

Hand-off
--------

``make handoff`` in a second clone of ``67e134c`` on this run's databases and
sign-off parasitics: 12 views a level, and its load-back check passed 22 of
22 (339 s).

Cause of the clock-slew miss, and the trial of driver copies
------------------------------------------------------------

The net ``clknet_2_1_0_u_policer.clk_stage8`` drives 13 leaf buffers from one
BUFx24. Detailed routing strung them one after another: 110 um of wire (58 um
M4, 49 um M5) and 82 vias, with about 2 kOhm from the driver to the farthest
pins in sign-off's SS extraction. The slew grows along that string from 29 ps
at the nearest pins to 69.3 ps at the farthest. Every placement estimate put
these pins far lower: 47.8 to 48.9 ps in the tree step (with the BUFx12 that
the tree builder chose), 35.9 ps at global route (BUFx24), and 37 to 41 ps
with the M4, M2 or the platform's default clock wire values in place of M5.
Over all 7,434 clock input pins the routed slew stood at 1.01 times the
global-route estimate (median) but up to 1.93 times it on this net, so no
bound on the estimate alone finds it without catching dozens of nets that
route well; and a stronger driver does not help, since the routed net already
had the BUFx24.

Trial (a scratch clone, on a copy of this slice's placement from the run of
``77834b0``, which is the same database): in the tree step, a clock net with 8
or more buffer loads and an estimate over 44 ps gets a copy of its driver, fed
from the driver's own input net and placed at the centre of the half of the
loads farther from the driver, which it then drives. Three nets qualified
(the stage-8 net, 7 of its 13 loads; the bucket clock's ``clknet_1_1``, 7 of
15; the gated clock of ``g_entry[1]`` of the output store, 4 of 8). No stage
is added. Routed at 4 threads (so not the same routing as the run of record)
and judged with the slice's full sign-off (4 jobs): SIGNOFF PASS, 28 checks
(``lock`` not applicable in the scratch clone), setup +4.5 ps at SS on the
policer path before any ECO stage, output setup +3.0 ps, hold +0.07 ps at FF,
clock slew 36.6 ps, port skew 28.0 ps at SS, IR drop 0.95% and 0.91%, 73.2 mW.
The own clock-slew check on it, with sign-off's parasitics: every clock pin
within 60 ps in both modes at both corners, worst 48.1 ps at SS (a macro's
``wclk``, whose net this step does not touch) and 38.8 ps at FF. That first
trial named each copy's net as its cell, which gate-level simulation refused
(a Verilog name cannot be both); the nets were renamed in a copy of the
database for that sign-off run, and the step now names them
``clknet_clone_N``. The step joins the flow in the commit after this record;
no clean-checkout run has included it.

The committed step (``5f8f9e1``, names ``clknet_clone_N``) was then run in the
same scratch clone from the tree step on, at 5 threads: the same three nets
qualified. Own clock-slew check with sign-off's parasitics of that layout:
every clock pin within 60 ps in both modes at both corners, worst 51.5 ps at
SS and 45.9 ps at FF at ``u_policer.stage6_written[45]/CLK``, a register pin
on a net that the step does not touch. The slice's sign-off on it before any
ECO stage (7 jobs) failed ``slack`` on one item: setup -3.7 ps at SS on the
policer path ``u_policer.stage9_length[1]`` to ``read_data[41]``, the path
that the ECO stage mended in the run of record (-1.7 ps there before it);
equivalence, LVS, crossings, electrical, parasitics, corners, routing, bench,
coverage, exceptions, constrained, clocks, SDC, power, IR drop, gate-level
simulation (the copies' nets now named apart from their cells), DRC and RTL
passed; the mutants were still running when this record was written and were
not read. ``make
eco-vt`` then swapped 14 cells on the two register-to-register paths within
8 ps, with no wire changed; no sign-off has judged that result. A
clean-checkout run of ``5f8f9e1`` or later is what can show whether the
block passes with the step.
