Slice clock nets within their macro band, and clock slew at global route
========================================================================

Trials in scratch clones, on copies of the databases of the clean-checkout
run of ``5018764`` (run record "make signoff from a clean checkout of commit
5018764"), on 2026-12-28. None is a clean-checkout run; the flow changes that
they tried are in ``b0089ba``, ``fd66636`` and ``f971fed``, and those of the
later trials on the clean-checkout run of ``f971fed`` (run record "make signoff
from a clean checkout of commit f971fed") in ``23f2f3f`` and after it.

Cause
-----

The state macros stand in columns. Over a column only M5 and M6 are free, and
M6 is the only horizontal layer there, so a clock net whose driver and loads
lie on both sides of a column is routed round it: global routing took such
nets through the channel between the state banks at y = 60 to 71 um. In the
clean run ``clknet_3_3_0_clk_regs`` had 135 um of routed wire and read 100.2
ps at SS in the own clock-slew check. The same late clock wire feeds the
slice's input flops (``u_input.stage1_descriptor`` through
``clkbuf_leaf_28_clk_regs``), so at FF they clock late, and hold repair put
about nine buffers (246 ps at SS) on the descriptor inputs. That is the setup
miss of top trial acc_43 at ``desc2_data`` (-1.7 ps in sign-off, -17.4 ps in
flat timing).

The placement estimate read these clock pins under 45 ps; the estimate from
global routing read them much as the routed slice did (123 ps against 100 ps
routed at ``clkbuf_macro_7/A``, and 34 of the 39 pins that read over 55 ps
after routing read over 50 ps at global route). The estimate cannot be made
offline from the saved guides (``read_guides`` then ``estimate_parasitics
-global_routing`` stops with GRT-0008), so the mend runs inside the global
route step.

Mend
----

- After the tree step (``flow/scripts/cts_post.tcl``, ``keep_clock_bands`` in
  ``flow/scripts/clock_tree.tcl``): the macro columns are the macros' x-ranges,
  merged, with a 2 um halo, where they cover at least 80% of the core's height.
  Bottom-up over the buffer-driven clock nets, a driver with no load in its
  own band moves to the centre of the loads in the band that holds most of
  them, and loads in other bands get a copy of the driver (``clkband_N``), fed
  from the driver's input net.
- At global route (``flow/scripts/grt_repair.tcl``), before the step's repair:
  drivers of clock nets with a pin over 50 ps in global routing's estimate get
  the BUFx24 drive, a net still over 55 ps gets a copy of its driver for the
  farther half of its buffer loads, and the pins still over 55 ps are listed.
  The incremental router is started before each change.
- In the threshold-voltage ECO stage (``flow/scripts/eco_vt.tcl``): the driver
  of a data pin over 290 ps at SS on the flow's SPEF goes to its SLVT twin,
  under the stage's hold guard, for the clean run's data pin at 336.1 ps
  (``_40238_/A1``, 68.7 um from its BUFx2 driver ``place4750``).

Runs
----

=========  =======  ==========================================================
run        threads  result
=========  =======  ==========================================================
try1       6        from the clean run's placement, band rule and global-route
                    upsizing: the tree step moved 2 drivers and made 180 band
                    copies; hold skew -150.4 ps (clean run -146.1), 2,030 hold
                    buffers (2,130), tree-step setup +3.89 ps. At global
                    route, clock pins over 50 ps fell from 53 to 7, all on
                    ``clksplit_145016`` (worst 70.5 ps); setup +3.31 ps, hold
                    +9.84 ps (clean run +2.60 and -3.37). Setup at the
                    descriptor inputs on the placement estimate: worst +73.6
                    ps, against +18.4 ps in the clean run.
try2       6        try1's tree with the driver copy at global route: stopped
                    with signal 11 in detailed placement (``addDirtyNet``),
                    since the copy's net was made before the incremental
                    router was started.
try3/4     6        router started first: one copy, one pin still over 55 ps
                    (``delaybuf_17_clk/A`` 55.5 ps); the step's repair then
                    stopped on EST-0104 (inconsistent parasitics state), also
                    without ``global_connect``.
v1         6        with the placement estimate before global routing's after
                    the copies: the step ended; setup +2.84 ps, hold +5.51 ps
                    at global route.
eco_vt     2        the ECO stage on the clean run's routed slice with the
                    flow's SPEF: ``place4750`` and one AO21x1 to SLVT, the two
                    pins at 310.4 ps (was 336.1) and 257.5 ps (was 291.7);
                    setup +8.64 ps, hold -4.08 ps on the flow's SPEF, as
                    before the stage.
=========  =======  ==========================================================

Trials on the clean-checkout run of f971fed
-------------------------------------------

That run laid out the slice with all three mends. The slice's clock slew and
data slew passed, and it missed hold by 2.4 ps at FF at four write-data inputs
of policer state bank 5, where global route's repair had left +10.0 ps; the
top's own clock-slew check found one chain piece at 62.7 ps. The trials ran on
copies of its databases, from 17:00 to 20:00.

==========  =======  ==========================================================
run         threads  result
==========  =======  ==========================================================
eco         4        ``make eco`` on the routed slice with clock pins over 60
                     ps, data pins over 330 ps, setup margin 0 and hold margin
                     3 ps: 10 cells changed (one hold buffer, one slew buffer,
                     setup repair on the estimate corrections), 238 nets to
                     route again. Detailed routing stopped on DRT-1231 twice
                     (``net4878``, then ``u_punt_queue.entry[477]/SI``); the
                     third attempt routed clean. Flow's SPEF: hold +5.0 ps at
                     FF, setup +6.0 ps at SS.
hold18      6        from the run's tree step, global route's hold repair with
                     the 20 macro clock pins at 18 ps of hold uncertainty in
                     place of the clock's 8 ps: 488 hold buffers (393 in the
                     run), then routed with no violation. Flow's SPEF: hold
                     +6.5 ps at FF (was -2.4), setup +4.0 ps at SS (was +6.4).
                     The written constraints keep the clock's 8 ps.
chains      8        top from the run's placement, a chain's piece count raised
                     until no piece is over 66 um: 13 chains changed, slices 0
                     and 1 by one buffer each, and the registers' mean moved
                     from 825.3 to 848.8 ps; setup after the tree step -40.4
                     ps against -15.8 ps. Stopped.
split       8        only pieces over 72 um split halfway (six chains, the
                     slices' among them): the same shift, setup -45.0 ps at
                     ``u_reg_target/rp_rdata[23]`` after the tree step.
                     Stopped.
gate split  8        only the port gates' chains split: res0, res1, desc0 and
                     desc1 get one buffer each, the registers stay at 825.3 ps,
                     setup after the tree step -15.75 ps (run -15.84). Routed
                     with no violation. Own clock-slew check with the flow's
                     SPEF: every top clock pin within 52.9 ps at SS
                     (``clkbuf_u_slice0_1/A``; the run's 62.7 ps pin is gone;
                     the same check on the run's top read 62.7 ps, as
                     sign-off's parasitics did). Flow's final report: clk
                     setup +1.25 ps at SS at ``desc2_data[32]`` into slice 2
                     (run +8.91 ps at ``desc2_data[111]``), hold +6.7 ps at FF
                     (run +8.4 ps); the flow-only path from ``scan_en`` to the
                     register target, which sign-off's modes hold constant,
                     at -5.7 ps (run +5.7 ps).
==========  =======  ==========================================================

``signoff run --only clocks,slack`` on that top (its own ``--out``, with the
run's slice views) passed: setup +2.9 ps at SS at ``desc2_data[32]`` into
slice 2, hold +6.7 ps at FF, port skew 45.8 ps at ``u_gate_desc1`` (limit 56
ps), clock slew 18.9 ps at TT. DRC, LVS and the other checks were not run on
it.

The gate split is taken into the flow (``flow/remora_acc/cts_post.tcl``). It
costs the top about 7 ps of setup at slice 2's descriptor input on the flow's
parasitics in this trial; sign-off read that input 2.5 ps better than the flow
in the run.
