Trials on the layout of 5018764: the slice's ECO round and top trial acc_43
===========================================================================

Both trials ran in a scratch clone of ``5018764`` on copies of the databases
of its clean-checkout run (run record "make signoff from a clean checkout of
commit 5018764"), beside each other, from 04:24 to 06:50 on 2026-12-28. Neither
is a clean-checkout run.

ECO round on the routed slice
-----------------------------

``make eco NUM_CORES=4`` on the routed slice (before the threshold-voltage
stage), to mend the clock and data slew that sign-off and the own check found.
The round read the flow's SPEF and found:

.. code-block:: text

   eco: 39 clock pins over 55 ps on 14 nets
   eco: place4750/Y at 336.1 ps drives 3 loads 68.7 um away: ecoslew_0
   eco: clkslew_3 for 7 of 8 loads on clknet_4_10__leaf_u_output_store.g_entry[9].u_descriptor_gate.gated_clk
   eco: clkslew_4 for 3 of 8 loads on clknet_4_14__leaf_u_policer.clk_history
   eco: 0 clock pins over 55 ps on 0 nets
   eco: clock slew, 8 drivers sized up, 10 buffers added
   eco: 58 cells changed, 543 beside them, 1178 nets to route again

Detailed routing of the 1,178 nets did not end. The first attempt stopped
after about an hour on ``[ERROR DRT-1231] Pin
u_output_store.g_entry\[9\].tagged_result\[25\]$_DFF_P_/SE does not have
access point``; the second, with ``net4887`` routed again as well, stopped
after another hour on ``[ERROR DRT-0206] checkConnectivity error``, as a round
did on the slice of ``8dc8f8e``. The ECO round is therefore no mend for
``make signoff`` as it stands: the clock slew has to be kept under the limit
before routing. The nets concerned have a driver 35 to 44 um from a group of
its loads and about twice as much routed wire as the placement estimate
counts, so a bound on the distance from a clock driver to its loads at the
tree step, rather than on the estimated slew, is the next attempt. It has not
been tried.

Top trial acc_43
----------------

The top to GDS (``make signoff-acc-layout ACC_CORES=8``) with ``00b18f3``
(legalization of cells over a slice) and ``135c035`` (the request
synchronizer's input named in the constraints), on the slice views of the
clean run, then ``signoff run`` of the top without ``drc``, ``bench``,
``coverage``, ``mutants`` and ``gatesim``, with the clean run's slice as the
signed slice. A first attempt without ``135c035`` read hold -674.5 ps at
``u_reg_target/u_request_sync/meta`` at the tree step and was stopped in
detailed routing.

Detailed placement ended with no failure (the legalization step moved one
cell), global routing with no overflow, and detailed routing with no
violation. The global-route estimate read setup -86.1 ps at slice 2's
descriptor inputs before repair and -54.8 ps after it; the routed layout read
-2.9 ps on the flow's SPEF (hold +9.4 ps at FF, IR drop 1.45%).

=============  ============================================================
check          result
=============  ============================================================
slack          FAIL: setup -1.7 ps at SS in func, ``desc2_data[15]`` to
               ``u_slice2/desc_data[15]``, 2 of 2,940 endpoints
clocks         PASS (port skew and clock slew within their limits)
crossings      PASS, with ``u_reg_target.request_out`` declared
electrical     PASS
other checks   PASS: size, structure, design, equivalence, placement,
               parasitics, corners, grid, constrained, exceptions, SDC,
               macros, power
=============  ============================================================

Sign-off's figures: hold +8.8 ps, port skew 42.7 ps against 56 ps, clock
slew 19.0 ps, IR drop 1.01%, 305.2 mW at TT. ``levels`` failed on the slice's
verdict, and ``goals`` could not read the throughput figure because the bench
was left out of this run. The descriptor input of slice 2 is the one item of
the top's own that misses.

In sign-off's path the input delay of 500 ps counts from the clock pin of
``u_punt_fifo/punt_data[42]`` (848.5 ps at SS, behind the punt queue's output
gate), the register that sign-off's constraints helper takes as the mean
arrival. The flow's final report puts the top's own registers at 796.0 ps on
average and the slices' at 852.8 to 865.5 ps, so the reference sits with the
slices' registers. The descriptor then passes the port buffer and four
repeaters (257 ps) to ``u_slice2/desc_data[15]``, whose clock pin arrives at
445 ps and whose view asks 73 ps of setup.

``make signoff-flat-timing`` and ``make signoff-own-checks`` on this top and
the clean run's slice, with both sign-offs' parasitics: flat timing passes in
shift mode at both corners and in func mode at FF (hold at least +4.3 ps), and
fails in func mode at SS with setup -17.4 ps at
``u_slice2/u_input.stage1_descriptor[15]`` (5 endpoints, -44.9 ps in all), the
same descriptor input. The top's own checks pass (reset simulation on both
final netlists, scan shift through 36 chains, SLVT share 10.6%, every top
clock pin within 60 ps, worst 58.0 ps at SS at ``clkbuf_u_slice0_1/A``); the
slice's clock slew fails as in the clean run.

Slice trial: a bound on clock load distance at the tree step
-------------------------------------------------------------

In the scratch clone only, the tree step (``flow/scripts/cts_post.tcl``) was
given one more rule: on a clock net whose driver has loads within 20 um, the
loads beyond 30 um get a BUFx24 at their centre. The slice went again from the
clean run's placement through the tree step, global and detailed routing and
the final report (12 threads, 07:11 to 08:04), and the own clock-slew script
ran on it with the flow's SPEF.

The rule split 57 nets, upper tree levels among them. The tree's hold skew
read -226.4 ps against -146.1 ps in the clean run, hold repair placed 2,258
buffers against 2,130, and global routing ended with no overflow. Clock pins
over 60 ps fell from 25 to 4 at SS, but the worst rose to 132.0 ps at
``delaybuf_2_clk/A`` and the two policer gates on ``clknet_leaf_11_clk``,
which the rule left alone because none of its loads lies within 20 um of the
driver. Setup on the flow's SPEF read -17.9 ps at SS (TNS -68.0 ps), against
+6.4 ps in the clean run. The rule is therefore not taken into the flow. A
bound that also splits nets with no near load, and that keeps to leaf and
gate nets so that the upper tree stays balanced, is the next attempt.
