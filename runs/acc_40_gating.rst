Top trials acc_40 and acc_42: clock gates and the 60 ps clock tree
===================================================================

Cause
-----

The top's own registers (1,068 flip-flops) were clocked through no gate, and
its SDC set no clock-path slew limit. With the limit that the slice's SDC sets
(60 ps), the own clock-slew check on the layout of the clean-checkout run of
``724dad4`` reads 25 pins over at SS, worst 67.3 ps:

=====================================  ========  =================================================
pins                                   worst     cause
=====================================  ========  =================================================
leaf buffers of ``clknet_2_0_0_clk``   67.3 ps   17 leaf buffers over 62 um on one net, and 14 over
and ``clknet_2_3_0_clk``                         46 um on another
the five loads of ``clknet_root``      62.9 ps   84 um from the clock port's BUFx24 to the register
                                                 tree's root and the chains' first buffers
chain pieces to slices and gates       64.7 ps   pieces of up to 80 um (76.7 um on slice 0's chain)
``clkbuf_0_reg_clk/A``                 62.2 ps   55 um from the ``reg_clk`` port's driver, a BUFx2
=====================================  ========  =================================================

Change
------

Commits ``1f65cfa``, ``b987257`` and ``64d1281``. The register block's ROW0
to ROW3, the table engine's read row, the punt queue's output and skid
registers and the punt merge's two record halves load on nine clock gates (622
flip-flops, the ``clock_gate`` wrapper with ``scan_en`` as test enable). The
top's SDC sets ``set_max_transition 60 -clock_path``, so the own clock-slew
check fails ``make signoff`` on any pin of the top's tree over 60 ps. The tree
step joins the gates' tree and the registers' tree behind one buffer, puts a
repeater on the root's wire, a buffer at the ``reg_clk`` port, chain pieces of
60 um and driver copies on register-tree nets with 10 or more buffer loads over
40 um. Both trials start from the same placement, made with ``1f65cfa`` on the
slice views of the run of ``724dad4``, and run from the tree step to GDS.

acc_40 (``1f65cfa``, 7 threads)
-------------------------------

Function sign-off (lock, design, bench, coverage, mutants) passes, with the
same survivor as before (control mutant 91). Global route read WNS -29.7 ps
against -32.0 ps in the run of ``724dad4``, and detailed routing ended with no
violation. The sign-off was stopped after 25 checks, with DRC and the record
checks not run:

======================  ==============================================  ==================
check                   acc_40                                          run of ``724dad4``
======================  ==============================================  ==================
setup, func SS          +19.1 ps (into ``u_slice3``)                    +34.5 ps
hold, func FF           +7.0 ps (punt queue macro)                      +8.3 ps
port skew, SS           78.8 ps at ``u_gate_desc1`` (limit 56), FAIL    53.3 ps
slew, SS                331.2 ps at ``repeater_3594/A`` (limit 320),    283.6 ps
                        FAIL
LVS, IR drop, power,    pass                                            pass
gate-level simulation
======================  ==============================================  ==================

The own clock-slew check on the flow's extraction passes, worst 59.9 ps at
SS, at the far leaves of ``clknet_1_1__leaf_clk_regs``. That net carried 11
leaf buffers over 69 um and a dummy load of the tree builder, which kept the
copy step away from it. ``b987257`` lets the copy step take such a net and
leave the dummy load on the driver.

The port skew comes from the balance. Against the tree step's estimate,
routing moved the gates 61 to 100 ps earlier against the registers' mean (55
to 74 ps in the run of ``724dad4``) and the slices 59 to 80 ps (51 to 62 ps),
so ``u_gate_desc1`` was clocked 86 ps ahead of the mean at SS. ``64d1281``
moves the gates' target from 8 to 38 ps after the mean and the slices' from 15
to 27 ps.

The slew miss is one repeater piece of 199 um, from ``repeater_3593`` at the
north end of the top region (362.6, 160.4 um) to ``repeater_3594`` in the
north strip (316.0, 312.9 um). The repeater step skips a cut that finds no row
within a third of a piece, and this run left none on the way between. It was
not mended in these trials.

acc_42 (``64d1281``, 5 threads)
-------------------------------

The tree step joined the two roots, put one repeater on 65.7 um of root wire
and two buffers on the 56.3 um from the ``reg_clk`` port, copied the drivers of
``clknet_1_0__leaf_clk_regs`` and ``clknet_1_1__leaf_clk_regs`` (the second
with its dummy load), and trimmed every slice and gate to within 3 ps of its
target. Routing ended with no violation. ``signoff run --only
parasitics,slack,clocks,electrical``:

======================  ==============================================  ==================
check                   acc_42                                          run of ``724dad4``
======================  ==============================================  ==================
setup, func SS          +20.0 ps (``res3_ready`` into ``u_slice3``)     +34.5 ps
hold, func FF           +9.2 ps (punt queue write pointer into its      +8.3 ps
                        macro)
port skew, SS, TT, FF   45.1, 34.2, 28.3 ps at ``u_gate_desc0``         53.3, 39.1, 34.7 ps
clock slew (sign-off)   26.3 ps                                         34.9 ps
slew, SS                no pin over, worst 289.7 ps                     283.6 ps
======================  ==============================================  ==================

The own clock-slew check passes on the flow's extraction: every clock pin of
the top within 48.4 ps at SS (``clkbuf_u_gate_res0_1/A``) and 43.3 ps at FF,
1,842 pins with 18 gates. The 199 um repeater piece of acc_40 is in this
placement too, and read 289.7 ps or less. A full sign-off of acc_42 (4
jobs, with ``--record`` in the scratch clone) passed every check that ended
before these notes were committed: size, structure, design, equivalence,
crossings, placement, RTL, parasitics, grid, slack, electrical, corners,
power, coverage, clocks, constrained, exceptions, SDC, bench, LVS, macros, IR
drop, routing, gate-level simulation and mutants (control mutant 91 the one
survivor, as before).
DRC, goals and levels had not ended.

Open
----

- The balance rests on two runs' drift between the tree step's estimate and
  the routed layout. A clean-checkout run with the slice of the current commit
  has not been made.
- The repeater step skips a cut that finds no row within a third of a piece,
  which left a 199 um piece here. It is not mended.
