make signoff from a clean checkout of commit 5018764
====================================================

How it was run
--------------

A fresh clone of commit ``5018764``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` from 03:00 to 04:38 on 2026-12-28 (5,902 s). The
commit holds the register target's withheld request and the policer's phase
arithmetic (``eb61209``) on top of the slice and top changes made after
release 1.1 (clock-gated output registers, pointer-difference queue counts,
scan chains by clock net, the top's clock gates and 60 ps tree), none of which
had been through a clean run before. The threshold-voltage ECO stage took
input-port paths by default (``ECO_VT_INPUTS=1``).

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    1 min 38 s     the counter wrap run
signoff-slice-layout       PASS    70 min 42 s    the slice to GDS, the ECO stage, its views
signoff-slice              FAIL    14 min 1 s     the slice's sign-off, beside the next step
signoff-acc-layout         FAIL    3 min 57 s     stopped in the top's detailed placement
signoff-acc                FAIL    4 min 12 s     no top layout to judge
signoff-floorplans         FAIL    2 min 39 s     the slice's 54 items pass; no top placement
signoff-own-checks         FAIL    5 min 10 s     the slice's clock slew fails; no top layout
signoff-flat-timing        FAIL    0 s            no top layout
=========================  ======  =============  ==============================================

The slice
---------

SIGNOFF FAIL, 25 checks passed, ``clocks`` and ``electrical`` failed. The
figures that pass: setup +8.6 ps at SS (``u_policer.stage8_forward_select[2]``
to ``stage9_candidate[15]``), hold +2.1 ps at FF, port skew 30.8 ps, IR drop
0.95%, 73.3 mW at TT on the workload, DRC and LVS clean, mutants 29 of 30 and
19 of 20. The ECO stage swapped 13 cells to SLVT on the one policer path within
8 ps (flow's SPEF: setup +6.40 ps before, +8.64 ps after).

``clocks``: clock-pin slew at TT 64.8 ps against 60 ps, at 9 register clock
pins. Seven are the output store's ``g_entry[9]`` descriptor flip-flops on
``clknet_4_10__leaf_u_output_store.g_entry[9].u_descriptor_gate.gated_clk``,
whose BUFx12 stands at x = 110.7 um beside its dummy load while the seven
flip-flops lie at x = 70 to 74 um. Two are policer history flip-flops on
``clknet_4_14__leaf_u_policer.clk_history`` (60.1 ps), three of whose loads lie
35 um from its driver. ``electrical``: one pin over its slew limit at SS,
``_40238_/A1`` at 336.1 ps against 320 ps, the far load (68.7 um) of the
placement buffer ``place4750``.

The own clock-slew check, which judges every clock pin with sign-off's
parasitics, found 25 pins over 60 ps at SS and 17 at FF, up to 100.2 ps. Most
sit on nets whose driver stands far from a group of its loads:

======================================  ========  ================================================
pin                                     SS        net and geometry
======================================  ========  ================================================
``clkbuf_macro_7/A``                    100.2 ps  ``clknet_3_3_0_clk_regs``: a BUFx24 at (43.4,
``clkbuf_leaf_28_clk_regs/A``           99.8 ps   107.2) um with ten loads, three of them 35 to 40
``clkbuf_leaf_30_clk_regs/A``           97.3 ps   um away at x = 60 to 64 um
``u_policer.u_gate_stage7.u_icg/CLK``   87.4 ps   ``clknet_leaf_11_clk``: a BUFx24 at (110.7, 49.7)
``u_policer.u_gate_stage8.u_icg/CLK``   87.3 ps   um, the two gates 44 um away and a delay buffer
``delaybuf_2_clk/A``                    77.4 ps   25 um away
``g_entry[9]`` descriptor flip-flops    69.8 ps   as under ``clocks`` above
======================================  ========  ================================================

In the run of ``724dad4`` every slice clock pin stayed within 50.1 ps. The
tree step's rules (a BUFx24 or a buffer of their own for nets over 50 ps, a
driver copy for nets with 8 or more buffer loads over 44 ps) act on the
placement estimate, and none of these nets reached them there; routing then
read them 1.4 to 2 times higher. The reset simulation, scan shift (8 chains of
747 to 748 flip-flops), SLVT share (5.6%) and the withdrawn-macro check pass.

The top
-------

Detailed placement stopped on one cell:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire1487
   [ERROR DPL-0036] Detailed placement failed.

``wire1487`` is a BUFx24 that ``repair_design`` put on the scan enable
(``net1498``, 111 scan-enable pins of the top region) at (333.4, 59.0) um,
over ``u_slice3``, 28 um west of the region and out of the legalizer's reach
of any row. Since ``00b18f3`` the legalization hook moves a cell over a slice
that shares a net with the region into the region at its own height. Run on
this run's ``3_4_place_resized.odb``, it moved that one cell, and detailed
placement ended with no failure. Every later step of ``make signoff`` failed
for want of a top layout, so nothing of the top was judged.

What follows
------------

The slice's misses are clock and data slew after routing, on nets that the
placement estimate reads well under the tree step's bounds. The ECO round of
``make eco`` mends such pins on the routed slice (clock pins over 55 ps and data
pins over 300 ps at SS); ``make signoff`` runs it with ``ECO_ROUNDS=1``.
